# Supply strap spans {low high} on a horizontal layer, in database units, with the two
# straps of a pair merged.
proc supply_spans {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span low high
    if {$merged ne {} && $low - [lindex $merged end 1] < 2 * [$block getDefUnits]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
