source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/procs.tcl
set out $::env(LANE_R12_DIR)
set_thread_count $::env(LANE_R12_THREADS)

source $::env(LANE_FLOW)/lefs.tcl
read_def $out/5_final.def

# SUPPLY PINS
# A database read from DEF holds VDD and VSS as its first pins, where the 1.1 database,
# whose grid came after the pins, holds them last. The abstract lists pins in database
# order, so both are made again at the end to keep the 1.1 abstract byte for byte.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  set io [$term getIoType]
  set sig [$term getSigType]
  set special [$term isSpecial]
  set pins {}
  foreach pin [$term getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$pin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $term

  set term [odb::dbBTerm_create $net $name]
  $term setIoType $io
  $term setSigType $sig
  if {$special} {
    $term setSpecial
  }
  foreach entry $pins {
    lassign $entry status boxes
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high
    }
    $pin setPlacementStatus $status
  }
}
set lib_corners $tree_corners
source $::env(LANE_FLOW)/libs.tcl
set ::clock_tree_built 1
source $::env(LANE_FLOW)/timing.tcl

# DATABASE AND NETLIST
# The DEF written back must equal the spliced one, so that the database holds exactly
# the spliced layout.
write_db $out/5_final.odb.new
write_def $out/5_final.check.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_[lindex $vt_tags 0]] $out/dfe_lane.final.v

# ROUTE CHECKS
detailed_route -check_only -output_drc $out/reports/5_final_drc.rpt
set markers [drc_marker_count $out/reports/5_final_drc.rpt]
set antennas [check_antennas -report_file $out/reports/5_final_antennas.rpt]
puts "route checks: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
  error "the spliced lane has $markers router violations and $antennas antenna violations"
}

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out/dfe_lane.[string tolower $corner].spef
}
read_spef $out/dfe_lane.[string tolower [lindex $view_corners 0]].spef

# CHANGED PATHS
# Setup and hold through every changed net, in both modes at SS and FF.
set file [open $out/e1_route.nets]
set names [split [string trim [read $file]] \n]
close $file
set nets [get_nets -quiet $names]
if {[llength $nets] != [llength $names]} {
  error "timing finds [llength $nets] of the [llength $names] changed nets"
}
set report $out/reports/5_final_changed_paths.rpt
set table [open $out/reports/5_final_changed_endpoints.tsv w]
puts $table "scene\tcheck\tendpoint\tstartpoint\tslack_ps"
close [open $report w]
foreach scene $timing_scenes {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths -through $nets -scene $scene -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
      set slack [get_property $end slack]
      puts $table [join [list $scene $check [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] [format %.1f $slack]] \t]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq {}} {
      puts [format "changed paths: %-9s %-5s no path" $scene $check]
    } else {
      puts [format "changed paths: %-9s %-5s %7.1f ps, worst of %d endpoints" $scene $check $worst [llength $ends]]
    }
    set file [open $report a]
    puts $file "\n# $scene $check"
    close $file
    report_checks -through $nets -scene $scene -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
close $table
