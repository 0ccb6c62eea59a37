# LIBRARIES
# Cells of every threshold flavor at one corner, then both SRAMs, whose
# typical view serves every corner, then any hardened block's view. Cells come
# first, since the first library read sets the time unit (ps).
proc read_corner_libraries {corner {block_libs {}}} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  foreach sram {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$sram.lib
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}

# The corner's name and role as sign-off gives them to the constraints.
proc set_signoff_corner {corner mode} {
  set role [dict get {SS slow TT typical FF fast} $corner]
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
}

# NARROWED COMMANDS
# narrow_command NAME ?KEEP? replaces a constraint command, in the timer's
# namespace and globally, so that every call is caught whatever form the
# constraints give it. A call is dropped and listed in ::narrowed, unless the
# proc KEEP, given the call's arguments, returns 1.
set ::narrowed {}

proc narrow_command {name {keep ""}} {
  rename ::sta::$name ::sta::full_$name
  if {[info commands ::$name] ne ""} {
    rename ::$name {}
  }
  proc ::sta::$name {args} [list narrowed_call $name $keep]
  interp alias {} ::$name {} ::sta::$name
}

proc narrowed_call {name keep} {
  upvar args args
  if {$keep ne "" && [$keep $args]} {
    return [uplevel 1 [list ::sta::full_$name {*}$args]]
  }
  lappend ::narrowed [list $name {*}$args]
  return
}

proc restore_command {name} {
  interp alias {} ::$name {}
  rename ::sta::$name {}
  rename ::sta::full_$name ::sta::$name
  namespace eval :: [list namespace import ::sta::$name]
}

# An uncertainty of one clock stays, and one between two clocks goes.
proc own_clock_uncertainty {arguments} {
  expr {[lsearch -regexp $arguments {^-(rise_|fall_)?(from|to)$}] < 0}
}

# The name of a clock given by name or as an object.
proc clock_name {clock} {
  if {[catch {get_name [lindex $clock 0]} name]} {
    return [get_name [lindex [get_clocks $clock] 0]]
  }
  return $name
}
