read_db $::env(TOP_ABSTRACT_FROM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# PIN EDGES
# The die edges that carry signal pins, for each pin layer.
set pin_edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      foreach {edge on_edge} [list \
          west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
        if {$on_edge} {
          dict set pin_edges $layer_name $edge 1
        }
      }
    }
  }
}
dict for {layer_name edges} $pin_edges {
  puts "ABSTRACT pins on $layer_name: [join [dict keys $edges] {, }]"
}

# LAYERS
# The SoC routes no signal over the macro, so every layer is blocked over the
# whole die. The supply straps on M9 are written as pins over that
# obstruction. On a pin layer a strip along each edge with pins stays open for
# the SoC's wires into them, and the macro's own shapes in it are written as
# obstructions of their own.
set pin_strip [expr {int(0.3 * $dbu)}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set edges {}
  if {[dict exists $pin_edges $layer_name]} {
    set edges [dict keys [dict get $pin_edges $layer_name]]
  }
  set x_low [expr {[$die xMin] + ("west" in $edges ? $pin_strip : 0)}]
  set x_high [expr {[$die xMax] - ("east" in $edges ? $pin_strip : 0)}]
  set y_low [expr {[$die yMin] + ("south" in $edges ? $pin_strip : 0)}]
  set y_high [expr {[$die yMax] - ("north" in $edges ? $pin_strip : 0)}]
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
}

write_abstract_lef $::env(TOP_ABSTRACT)

# NETLIST
# Fill, decoupling and tap cells carry no signal and stay out of the netlist.
set physical_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set physical 1
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set physical 0
    }
  }
  if {$physical} {
    lappend physical_masters $master
  }
}
write_verilog -remove_cells $physical_masters $::env(TOP_NETLIST_OUT)
puts "ABSTRACT netlist without [join $physical_masters {, }]"
