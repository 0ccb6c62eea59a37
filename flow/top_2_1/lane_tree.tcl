# The lane's own tree: the rising min and max clock tree path of its view,
# each read off its table at the given slew, and their mean.
proc lane_tree_delay {view pin slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set pin_text [string range $text $start $end]
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;.*?cell_rise\(([^)]*)\) \{[^\}]*?values\("([^"]*)"} $kind]
    if {![regexp $pattern $pin_text -> template values]} {
      error "$view gives no $kind clock tree path for $pin"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
      lappend delays [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*?index_1\("([^"]*)"} $template]
    if {![regexp $pattern $text -> index]} {
      error "$view has no template $template"
    }
    set index [split [string map {" " ""} $index] ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
