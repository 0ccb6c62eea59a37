source [file join [file dirname [info script]] libraries.tcl]

# DESIGN
# The final database of the layout given, which may be the 2.0 top's for
# its counts beside.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# CLASSES
# A hold cell belongs to the class of the first endpoint pattern, in this
# order, that its fanout reaches. Functional classes come before scan, so a
# cell on a net that feeds both D and SI counts where the function needs it.
set classes {
  "snapshot, stage_data to s_i and s_q" {^u_corr_engine\.s_[iq]\[\d+\]\S*/D$}
  "ADC capture"                         {^u_adc_capture\.\S*/D$}
  "cfg_bridge"                          {^u_cfg_bridge\.\S*/D$}
  "register files"                      {^u_corr_engine\.g_ram\S*u_sram/}
  "lane pins"                           {^u_lane\d/(?!scan_in)}
  "scan inputs"                         {(/SI$|^u_lane\d/scan_in)}
  "other"                               {.}
}

proc endpoint_class {names} {
  foreach {class pattern} $::classes {
    foreach name $names {
      if {[regexp $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

set count [dict create]
set ends [dict create]
foreach {class pattern} $classes {
  dict set count $class 0
  dict set ends $class {}
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set names [lmap pin [get_fanout -from $output -endpoints_only -flat] {get_full_name $pin}]
  set class [endpoint_class $names]
  dict incr count $class
  dict set ends $class [concat [dict get $ends $class] $names]
  incr total
}

# REPORT
set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-38s %8s %10s" class cells endpoints]
foreach {class pattern} $classes {
  set endpoints [llength [lsort -unique [dict get $ends $class]]]
  puts $report [format "%-38s %8d %10d" $class [dict get $count $class] $endpoints]
  puts [format "HOLD %s: %d cells on %d endpoints" $class [dict get $count $class] $endpoints]
}
puts $report [format "%-38s %8d" "all hold cells" $total]
puts [format "HOLD all: %d cells" $total]
close $report
