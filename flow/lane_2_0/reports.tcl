# SLACK
# The worst path of each clock's group in each scene, then the worst setup and hold of
# each group and the totals over both scenes.
foreach scene $timing_scenes {
  puts "== $scene"
  report_checks -path_delay max -scene $scene -group_path_count 3 -fields {slew capacitance fanout}
  report_checks -path_delay min -scene $scene -group_path_count 1
  puts "setup by group"
  report_check_types -scenes $scene -max_delay
  puts "hold by group"
  report_check_types -scenes $scene -min_delay
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA AND THRESHOLD VOLTAGES
# Cell area leaves out the SRAM, the tap cells and the fill.
report_design_area
set dbu [[ord::get_db_block] getDefUnits]
set vt_count [dict create]
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag
  dict incr vt_count $tag
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells %d, cell area %.1f um2" $cells $cell_area]
dict for {tag count} $vt_count {
  puts [format "cells %-2s %6d %5.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
