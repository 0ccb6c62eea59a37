# PARTS
# A path belongs to the lane that holds its endpoint, else to the lane that
# holds its startpoint, else to the top.
set top_ends [concat [get_cells * -filter "ref_name != dfe_lane"] [all_outputs]]
foreach lane $lanes {
  set lane_cells($lane) [get_cells u_lane$lane/*]
}

# LAUNCH POINTS
# The register clock pins of each part by clock, and the input ports by the
# clock of their input delay.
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
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [get_name $clock] in $family} {
      lappend top_starts([get_name $clock]) $port
    }
  }
}
foreach clock $family {
  set top_starts($clock) [lsort -unique $top_starts($clock)]
}

# WORST SLACK
# One search for each part, launch clock and check, with the worst path of
# each capture clock kept.
proc keep_worst {part launch check paths} {
  upvar ratio_slack ratio_slack
  foreach path $paths {
    set capture [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set key $part,$launch,$capture,$check
    if {![info exists ratio_slack($key)] || $slack < $ratio_slack($key)} {
      set ratio_slack($key) $slack
    }
  }
}

foreach launch $family {
  foreach delay {max min} check {setup hold} {
    foreach lane $lanes {
      keep_worst u_lane$lane $launch $check [find_timing_paths -from [get_clocks $launch] \
        -to $lane_cells($lane) -path_delay $delay -group_path_count 1]
      if {[llength $lane_starts($lane,$launch)] > 0} {
        keep_worst u_lane$lane $launch $check [find_timing_paths -from $lane_starts($lane,$launch) \
          -to $top_ends -path_delay $delay -group_path_count 1]
      }
    }
    if {[llength $top_starts($launch)] > 0} {
      keep_worst top $launch $check [find_timing_paths -from $top_starts($launch) \
        -to $top_ends -path_delay $delay -group_path_count 1]
    }
  }
}

# TABLE ROWS
# A dash marks a pair that has no path in that part.
foreach part [concat [lmap lane $lanes {string cat u_lane $lane}] top] {
  foreach launch $family {
    foreach capture $family {
      set row "ratio $part $launch $capture"
      foreach check {setup hold} {
        set key $part,$launch,$capture,$check
        if {[info exists ratio_slack($key)]} {
          append row [format " %s %.1f" $check $ratio_slack($key)]
        } else {
          append row " $check -"
        }
      }
      puts $results $row
    }
  }
}
