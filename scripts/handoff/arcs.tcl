source [file join [file dirname [info script]] procs.tcl]
set role $::env(HANDOFF_ROLE)
set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)

# Worst slack of the paths from an input port or to an output port, or - for
# none.
proc port_slack {port direction delay} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst "-"
  foreach path [find_timing_paths $option [get_ports $port] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# LAYOUT
# The level's netlists and extracted wires, flat at the top, under the
# constraints that its views were written from. The port delays and clock
# uncertainties are set aside: each port is timed with a delay of zero against
# the clock that the constraints give it, and the model session below gets the
# same probe, clocks, loads and derates.
if {$role eq "layout"} {
  read_corner_libraries $corner
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top

  foreach command {set_input_delay set_output_delay set_clock_uncertainty set_timing_derate set_load} {
    narrow_command $command
  }
  set_signoff_corner $corner func
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_VIEWS_SDC)
  foreach command {set_input_delay set_output_delay set_clock_uncertainty set_timing_derate set_load} {
    restore_command $command
  }
  set_propagated_clock [all_clocks]

  # The view carries the derates in its setup and hold arcs but leaves its
  # clock-to-output arcs to its user's derates, so the derates that cover the
  # whole level are put on the model as well.
  set derates {}
  foreach call [lsearch -all -inline -index 0 $::narrowed set_timing_derate] {
    {*}$call
    if {[string is double -strict [lindex $call end]]} {
      lappend derates [lrange $call 1 end]
    }
  }
  set loads {}
  foreach call [lsearch -all -inline -index 0 $::narrowed set_load] {
    {*}$call
    foreach port [get_ports -quiet [lindex $call end]] {
      lappend loads [list [get_full_name $port] {*}[lrange $call 1 end-1]]
    }
  }

  # The SRAM of a hardened block keeps the 10% derate of a typical-only view,
  # which the block's own constraints give it.
  set block_cells [get_cells -quiet -filter "ref_name == $::env(HANDOFF_BLOCK)" *]
  if {[llength $block_cells]} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
  }

  read_spef $::env(HANDOFF_SPEF)
  foreach cell $block_cells {
    read_spef -path [get_full_name $cell] $::env(HANDOFF_BLOCK_SPEF)
  }

  set clocks {}
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {[get_property $clock is_generated] || [llength [get_ports -quiet [get_full_name $source]]] == 0} {
      continue
    }
    lappend clocks [list [get_name $clock] [sta::time_sta_ui [$clock period]] \
      {*}[lmap edge [$clock waveform] {sta::time_sta_ui $edge}] [get_full_name $source]]
  }
  set probes {}
  foreach call $::narrowed {
    set command [lindex $call 0]
    if {$command ni {set_input_delay set_output_delay}} {
      continue
    }
    set clock [clock_name [lindex $call [expr {[lsearch -exact $call -clock] + 1}]]]
    set direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
    foreach port [get_ports [lindex $call end]] {
      lappend probes [list [get_full_name $port] $direction $clock]
    }
  }
  set probes [lsort -unique $probes]
}

# MODEL
# The Liberty view as the one instance of a wrapper with the same ports, timed
# under the layout session's clocks, loads and derates.
if {$role eq "model"} {
  set clocks {}
  set loads {}
  set derates {}
  set probes {}
  set layout [open $::env(HANDOFF_PROBE)]
  while {[gets $layout line] >= 0} {
    switch [lindex $line 0] {
      clock { lappend clocks [lrange $line 1 end] }
      load { lappend loads [lrange $line 1 end] }
      derate { lappend derates [lrange $line 1 end] }
      port { lappend probes [lrange $line 1 3] }
    }
  }
  close $layout

  read_liberty $::env(HANDOFF_VIEW)
  set directions [dict create]
  set indices [dict create]
  foreach lib_port [get_lib_pins -of_objects [lindex [get_lib_cells */$top] 0]] {
    set direction [get_property $lib_port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {![regexp {^(.*)\[(\d+)\]$} [get_name $lib_port] -> name index]} {
      set name [get_name $lib_port]
      set index {}
    }
    dict set directions $name $direction
    dict lappend indices $name {*}$index
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set bits [dict get $indices $name]
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "$direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $::env(HANDOFF_RESULTS)].v
  set file [open $wrapper w]
  puts $file "module ${top}_probe ([join [dict keys $directions] {, }]);"
  puts $file "  [join $declarations "\n  "]"
  puts $file "  $top u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_probe

  foreach clock $clocks {
    lassign $clock name period rise fall port
    create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  foreach load $loads {
    set_load {*}[lrange $load 1 end] [get_ports [lindex $load 0]]
  }
  foreach derate $derates {
    set_timing_derate {*}$derate
  }
}

# PROBE
# With a delay of zero against the port's clock, an output's setup slack is
# the capture edge less the clock-to-output delay, and an input's is the
# capture edge less the setup time at the port.
foreach probe $probes {
  lassign $probe port direction clock
  set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
  $command 0 -clock [get_clocks $clock] -add_delay [get_ports $port]
}

# RESULTS
set results [open $::env(HANDOFF_RESULTS) w]
puts $results "role $role"
puts $results "level $top"
puts $results "corner $corner"
foreach key {clock load derate} list [list $clocks $loads $derates] {
  foreach item $list {
    puts $results "$key $item"
  }
}
foreach probe $probes {
  lassign $probe port direction
  puts $results "port $probe setup [port_slack $port $direction max] hold [port_slack $port $direction min]"
}
puts $results "end"
close $results
puts "ARCS $role $top $corner: [llength $probes] port probes, [llength $clocks] clocks, [llength $loads] loads"
