set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set lane_stage $::env(TIMING_LANE_STAGE)
set top_stage $::env(TIMING_TOP_STAGE)
set lanes {0 1 2 3 4 5 6 7}

# LIBRARIES
# The SRAMs have one typical view, which serves both corners.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
read_verilog $::env(TIMING_LANE_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design -hier panaca_dfe
foreach lane $lanes {
  if {[llength [get_cells -quiet u_lane$lane/*]] == 0} {
    error "u_lane$lane is missing or empty, so the lane netlist did not link"
  }
}

# CLOCK TREES
# Clocks are propagated only when both levels have their trees. Before that
# they stay ideal, because the unbuffered clock nets of a placed design would
# swamp every path.
set staged_trees {3_cts 4_route 5_final}
set propagated [expr {$lane_stage in $staged_trees && $top_stage in $staged_trees}]
if {$propagated} {
  set ::clock_tree_built 1
}

# PARASITICS
# They are read before the constraints, whose port budgets take the mean
# clock arrival of the trees, and again after them, because a load that the
# constraints set is timed wrongly until the parasitics are read anew.
proc read_parasitics {} {
  global lanes
  read_spef $::env(TIMING_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path u_lane$lane $::env(TIMING_LANE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
read_sdc $::env(TIMING_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The lane's SRAM gets the 10% derate of a typical-only view, as in the lane's
# own constraints. The top's constraints cannot name it, since at the top the
# lane is a macro.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

if {[info exists ::env(TIMING_CASE_SDC)] && $::env(TIMING_CASE_SDC) ne ""} {
  puts "CASE: $::env(TIMING_CASE_SDC)"
  read_sdc $::env(TIMING_CASE_SDC)
}

read_parasitics

# RESULTS
set results [open $::env(TIMING_RESULTS) w]
puts $results "corner $corner"
puts $results "mode $mode"
puts $results "stage dfe_lane $lane_stage"
puts $results "stage panaca_dfe $top_stage"
foreach level {dfe_lane panaca_dfe} stage [list $lane_stage $top_stage] {
  if {$stage in {4_route 5_final}} {
    puts $results "parasitics $level extracted"
  } else {
    puts $results "parasitics $level estimated"
  }
}
puts $results "clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $results "cells [llength [get_cells -hierarchical *]]"

# ANNOTATION
# A driver without parasitics counts only where an arrival reaches it and it
# has a load. Constant nets, such as scan_en in either mode, carry none. With
# ideal clocks, the clock nets do not count either.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} continue
  if {!$propagated && [sta::is_clock $pin]} continue
  if {[llength [get_fanout -from $pin -levels 1 -only_cells]] < 2} continue
  lappend unannotated $name
}
puts $results "unannotated [llength $unannotated] [lrange $unannotated 0 4]"

# SLACK
foreach delay {max min} check {setup hold} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts $results [format "slack %s %.1f tns %.1f failing %d" $check $worst $total [llength $failing]]
}

# CONSTRAINT GAPS
# Gaps that would hide paths of the flat design: unconstrained endpoints,
# unclocked or doubly clocked registers, loops and detached generated clocks.
# Port delays are left to each level's own sign-off, which reads the same
# constraints.
with_output_to_variable setup_checks {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set gaps {}
foreach line [split $setup_checks \n] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend gaps [string map {" " _} [string trimright $text .]]
  }
}
puts $results "gaps [llength $gaps] $gaps"

set report [open $::env(TIMING_REPORT) w]
puts $report "Flat timing of panaca_dfe with eight dfe_lane netlists, corner $corner, mode $mode"
puts $report "dfe_lane at $lane_stage, panaca_dfe at $top_stage, clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $report ""
puts $report $setup_checks
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $::env(TIMING_REPORT)

# DIVIDED CLOCKS AT THE LANE PINS
# The lag of clk_h and clk_q behind clk_smp at each lane's pins, midway between
# early and late, and the widest lag that a crossing sees with the top's
# derates: late divided clock against early clk_smp, and early against late.
# The lane's constraints take these as the divided clocks' source latency.
proc pin_rise {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  return [list $early $late]
}
foreach divided {clk_h clk_q} {
  set lags {}
  set late_lags {}
  set early_lags {}
  foreach lane $lanes {
    if {$mode eq "func"} {
      set reference [pin_rise u_lane$lane/clk_smp clk_smp]
      set arrival [pin_rise u_lane$lane/$divided $divided]
    } else {
      set reference [pin_rise u_lane$lane/clk_smp scan_clk]
      set arrival [pin_rise u_lane$lane/$divided scan_clk]
    }
    lassign $reference reference_early reference_late
    lassign $arrival early late
    lappend lags [expr {($early + $late - $reference_early - $reference_late) / 2}]
    lappend late_lags [expr {$late - $reference_early}]
    lappend early_lags [expr {$early - $reference_late}]
  }
  set lags [lsort -real $lags]
  puts $results [format "lag %s mean %.1f min %.1f max %.1f early %.1f late %.1f" $divided \
    [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}] [lindex $lags 0] [lindex $lags end] \
    [tcl::mathfunc::min {*}$early_lags] [tcl::mathfunc::max {*}$late_lags]]
}

# CLOCKS AND RATIOS
# Only the functional mode has the synchronous family. Register clock pins are
# sorted by the clocks that reach them, since all_registers -clock also
# returns the registers of clocks generated from the one named.
if {$mode eq "func"} {
  set family {clk_smp clk_h clk_q}
  foreach clock $family {
    set clock_pins($clock) {}
  }
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $family} {
        lappend clock_pins([get_name $clock]) $pin
      }
    }
  }
  source [file join [file dirname [info script]] clock_report.tcl]
  source [file join [file dirname [info script]] ratio_report.tcl]
}
puts $results "end"
close $results
