source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(TIMING_MODE)

# CONSTRAINTS
# Parasitics before the constraints, whose port budgets take the mean clock
# arrival, and again after them, since a load that they set is timed wrongly
# until the parasitics are read anew.
read_parasitics
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
derate_lane_sram
read_parasitics

# CAPTURE REGISTERS OF EVERY LANE
# Each kind apart: every data pin, the data pins through the lane's nb_data
# and nb_valid pins, whose hold the lane's -min budget covers, and the scan
# inputs.
set results [open $::env(CAP_RESULTS) w]
puts $results "corner $corner"
puts $results "mode $mode"
foreach lane $lanes {
  set cells [get_cells -quiet u_lane$lane/u_lms.cap_*]
  if {[llength $cells] == 0} {
    error "u_lane$lane has no u_lms.cap_* registers"
  }
  set row [format "cap u_lane%s registers %d" $lane [llength $cells]]
  set neighbor_pins [get_pins [list u_lane$lane/nb_data* u_lane$lane/nb_valid]]
  foreach kind {data nb scan} pin_name {D D SI} {
    set pins [get_pins -of_objects $cells -filter "name == $pin_name"]
    set through [expr {$kind eq "nb" ? [list -through $neighbor_pins] : {}}]
    append row " $kind pins [llength $pins]"
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths {*}$through -to $pins -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1]
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
        }
      }
      if {$worst eq {}} {
        append row " $check - endpoints 0"
        continue
      }
      append row [format " %s %.1f endpoints %d at %s from %s" $check [lindex $worst 0] [llength $paths] \
        [lindex $worst 1] [lindex $worst 2]]
    }
  }
  puts $results $row
}
puts $results "end"
close $results
