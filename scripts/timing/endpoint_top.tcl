set mode $::env(ENDPOINT_MODE)
set corner $::env(ENDPOINT_CORNER)
set signoff $::env(ENDPOINT_SIGNOFF)
set endpoint_design panaca_dfe

# SIGN-OFF INPUTS
# The top is timed as sign-off times it, from the database, parasitics and
# Liberty list that its run left behind, the lanes by their Liberty.
set session $signoff/timing/$mode/$corner/sta.tcl
set database $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
foreach file [list $session $database $spef] {
  if {![file exists $file]} {
    puts "FAIL $endpoint_design $mode $corner: $file is missing, so sign-off has not timed this mode and corner"
    exit 1
  }
}

set session_file [open $session]
set session_text [read $session_file]
close $session_file
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $session_text -> libraries]} {
  puts "FAIL $endpoint_design $mode $corner: $session names no Liberty files"
  exit 1
}

# A block's views may be read from a copy (ENDPOINT_VIEWS) after its own
# layout has moved on. Any Liberty file newer than the sign-off session was
# not the one that sign-off read.
set views [expr {[info exists ::env(ENDPOINT_VIEWS)] ? $::env(ENDPOINT_VIEWS) : ""}]
set endpoint_inputs [list "database $database" "parasitics $spef"]
set liberty_files {}
foreach library $libraries {
  if {$views ne "" && [file exists [file join $views [file tail $library]]]} {
    set library [file join $views [file tail $library]]
    lappend endpoint_inputs "liberty $library"
  }
  if {![file exists $library]} {
    puts "FAIL $endpoint_design $mode $corner: Liberty $library is missing"
    exit 1
  }
  if {[file mtime $library] > [file mtime $session]} {
    puts "FAIL $endpoint_design $mode $corner: Liberty $library changed after sign-off timed this corner"
    exit 1
  }
  lappend liberty_files $library
}

# DESIGN
foreach library $liberty_files {
  read_liberty $library
}
read_db $database
read_spef $spef

# CONSTRAINTS
# As in sign-off: parasitics before the constraints, whose port budgets take
# the mean clock arrival, and again after them for the loads that they set.
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {[info exists ::env(ENDPOINT_CASE_SDC)] && $::env(ENDPOINT_CASE_SDC) ne ""} {
  puts "CASE: $::env(ENDPOINT_CASE_SDC)"
  read_sdc $::env(ENDPOINT_CASE_SDC)
}
read_spef $spef

source [file join [file dirname [info script]] endpoint_setup.tcl]
