# STAGE CHECKS
# Any fault stops the stage before its database is written.
set block [ord::get_db_block]
set faults {}

# Constraints: no endpoint or register clock left untimed in either mode.
foreach scene $timing_scenes {
  set_mode $scene
  set report $out/reports/check_setup_$scene.txt
  check_setup -unconstrained_endpoints -no_clock -loops > $report
  if {[file size $report] > 0} {
    lappend faults "the $scene constraints leave gaps, see $report"
  }
}

# Macros: inside the core, on the manufacturing grid, fixed and clear of each other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getOrigin] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$macro getName] lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "[$macro getName] is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$macro getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[$macro getName] overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid in one piece.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    lappend faults "the $net_name grid is not connected"
  }
}

if {$faults ne {}} {
  error "stage checks failed: [join [lrange $faults 0 9] {; }]"
}
puts "stage checks: constraints, macros and supplies pass"
