# PARTS
# A path belongs to the lane that holds its endpoint, else to the lane that
# holds its startpoint, else to the top. Paths between the top's ports and
# its registers are left to the top's port budgets.
set latch_names {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latch_names [get_full_name $cell] 1
}
proc without_latches {cells} {
  global latch_names
  return [lmap cell $cells {
    if {[dict exists $latch_names [get_full_name $cell]]} continue
    set cell
  }]
}

# The lockup latches of the scan chains borrow in func mode, so their data
# pins read a setup slack of zero. Setup is therefore searched up to flops and
# SRAMs only. The borrowed time is still counted on the path that leaves the
# latch, and a latch that runs out of time fails the flat check.
set top_cells [get_cells * -filter "ref_name != dfe_lane"]
set ends(top,hold) [concat $top_cells [all_outputs]]
set ends(top,setup) [concat [without_latches $top_cells] [all_outputs]]
set top_registers(hold) $top_cells
set top_registers(setup) [without_latches $top_cells]
foreach lane $lanes {
  set ends($lane,hold) [get_cells u_lane$lane/*]
  set ends($lane,setup) [without_latches $ends($lane,hold)]
}

# LAUNCH POINTS
# The register clock pins of each part by clock.
foreach clock $family {
  set top_starts($clock) {}
  foreach lane $lanes {
    set lane_starts($lane,$clock) {}
  }
  foreach pin $clock_pins($clock) {
    if {[regexp {^u_lane(\d+)/} [get_full_name $pin] -> lane]} {
      lappend lane_starts($lane,$clock) $pin
    } else {
      lappend top_starts($clock) $pin
    }
  }
}

# WORST SLACK
# One search for each part, launch clock and check, with the worst path of
# each capture clock kept along with its endpoint.
proc keep_worst {part launch check paths} {
  upvar ratio_slack ratio_slack
  foreach path $paths {
    set capture [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set key $part,$launch,$capture,$check
    if {![info exists ratio_slack($key)] || $slack < [lindex $ratio_slack($key) 0]} {
      set ratio_slack($key) [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}

foreach launch $family {
  foreach delay {max min} check {setup hold} {
    foreach lane $lanes {
      keep_worst u_lane$lane $launch $check [find_timing_paths -from [get_clocks $launch] \
        -to $ends($lane,$check) -path_delay $delay -group_path_count 1]
      if {[llength $lane_starts($lane,$launch)] > 0} {
        keep_worst u_lane$lane $launch $check [find_timing_paths -from $lane_starts($lane,$launch) \
          -to $ends(top,$check) -path_delay $delay -group_path_count 1]
      }
    }
    if {[llength $top_starts($launch)] > 0} {
      keep_worst top $launch $check [find_timing_paths -from $top_starts($launch) \
        -to $top_registers($check) -path_delay $delay -group_path_count 1]
    }
  }
}

# CONSTRAINTS
# The file and its design-wide derates, for the report's reader.
puts $results "constraints $::env(TIMING_SDC)"
set sdc_file [open $::env(TIMING_SDC)]
set derates {}
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
    lappend derates $side $value
  }
}
close $sdc_file
puts $results "derate $derates"

# TABLE ROWS
# Each entry is the slack and the endpoint of the worst path. A pair without
# a path in that part gets a dash for both.
foreach part [concat [lmap lane $lanes {string cat u_lane $lane}] top] {
  foreach launch $family {
    foreach capture $family {
      set row "ratio $part $launch $capture"
      foreach check {setup hold} {
        set key $part,$launch,$capture,$check
        if {[info exists ratio_slack($key)]} {
          lassign $ratio_slack($key) slack endpoint
          append row [format " %s %.1f %s" $check $slack $endpoint]
        } else {
          append row " $check - -"
        }
      }
      puts $results $row
    }
  }
}
