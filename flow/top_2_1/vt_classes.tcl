# CELL CLASSES FOR THRESHOLD FLAVORS
# Each class is the set of the top's own logic cells between its registers
# and the pins that name it. Registers, lanes, SRAMs, clock gates and clock
# buffers belong to no class.

proc vt_logic_cells {cells} {
  set block [ord::get_db_block]
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [get_property $cell is_sequential]} {
      continue
    }
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {!$clock_net} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc vt_fanin {pins} {
  return [vt_logic_cells [get_fanin -to $pins -only_cells -flat]]
}

proc vt_fanout {pins} {
  return [vt_logic_cells [get_fanout -from $pins -only_cells -flat]]
}

proc vt_register_outputs {pattern} {
  return [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
}

proc vt_is_repeater {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Class name and cells, in the order that the report lists them. The
# divider class is the counter's repeater tree and the gates that decode
# the count, not the enable multiplexer in front of each engine register.
proc vt_classes {} {
  set classes [dict create]
  dict set classes "nb_data, nb_valid" [vt_fanin [get_pins {u_lane*/nb_data* u_lane*/nb_valid}]]
  dict set classes "exchange, top to lane" [vt_fanin [get_pins u_lane*/xi_data*]]
  dict set classes "exchange, lane to top" [vt_fanout [get_pins u_lane*/xo_data*]]
  set divider {}
  set counter [vt_register_outputs u_clk_rst.div_count*]
  set decode [vt_logic_cells [get_fanout -from $counter -only_cells -flat -levels 2]]
  foreach name [vt_fanout $counter] {
    if {[vt_is_repeater $name] || $name in $decode} {
      lappend divider $name
    }
  }
  dict set classes "divider fanout" $divider
  dict set classes "ADC capture" [vt_fanout [get_ports {adc_valid adc_data*}]]
  dict set classes "output" [vt_fanin [get_ports {out_valid out_data*}]]
  return $classes
}

proc vt_is_slvt {name} {
  return [string match *_ASAP7_75t_SL [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}

# SLVT count and share of each class, then of every logic cell of the top,
# which is what the 28% limit counts.
proc vt_report {classes tag} {
  dict for {class names} $classes {
    set slvt 0
    foreach name $names {
      incr slvt [vt_is_slvt $name]
    }
    set share [expr {[llength $names] ? 100.0 * $slvt / [llength $names] : 0.0}]
    puts [format "%s %-24s %5d cells, %5d SLVT (%.1f%%)" $tag $class [llength $names] $slvt $share]
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
  }
  puts [format "%s %-24s %5d cells, %5d SLVT (%.1f%%)" $tag "top, all own cells" $cells $slvt \
    [expr {100.0 * $slvt / $cells}]]
}

# Repair must not size the SLVT cells of the exchange and divider classes
# back to LVT, as it does for
# area on paths that meet, nor give SLVT to the nb_data and nb_valid paths,
# whose least arrival the lanes' hold budget counts on. Both sets of cells
# are held while setup repair runs. Their nets stay free, so that repair can
# split a chain that the output path shares with nb_data, and any SLVT cell
# that it leaves on an nb_data path goes back to LVT afterwards.
proc vt_hold {on} {
  set classes [vt_classes]
  set cells [dict get $classes "nb_data, nb_valid"]
  foreach class {"exchange, top to lane" "divider fanout"} {
    foreach name [dict get $classes $class] {
      if {[vt_is_slvt $name]} {
        lappend cells $name
      }
    }
  }
  set cells [lsort -unique $cells]
  if {$on} {
    set_dont_touch [get_cells $cells]
  } else {
    unset_dont_touch [get_cells $cells]
  }
  return [llength $cells]
}

proc vt_nb_lvt {tag} {
  set restored 0
  foreach name [dict get [vt_classes] "nb_data, nb_valid"] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[regsub {_ASAP7_75t_SL$} [$master getName] _ASAP7_75t_L lvt]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt] 0]
      incr restored
    }
  }
  puts "$tag: $restored SLVT cells on nb_data or nb_valid paths back to LVT"
}
