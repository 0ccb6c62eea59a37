# Applies a connection list to a block and returns the changed nets, sorted.
# Every name is checked before the first change, so that a bad list leaves
# the block as it was.
proc apply_rewire {block path} {
  set file [open $path]
  set text [read $file]
  close $file

  # PARSE AND CHECK
  set commands {}
  set new_nets {}
  set number 0
  set faults {}
  foreach line [split $text "\n"] {
    incr number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    switch -- $verb {
      net {
        if {[llength $words] != 2} {
          lappend faults "line $number: net takes one name"
          continue
        }
        set name [lindex $words 1]
        if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
          lappend faults "line $number: net $name exists"
        }
        lappend new_nets $name
      }
      connect - disconnect {
        set count [expr {$verb eq "connect" ? 4 : 3}]
        if {[llength $words] != $count} {
          lappend faults "line $number: $verb takes [expr {$count - 1}] words"
          continue
        }
        lassign $words verb inst_name pin net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          lappend faults "line $number: no instance $inst_name"
          continue
        }
        if {[$inst findITerm $pin] eq "NULL"} {
          lappend faults "line $number: $inst_name has no pin $pin"
        }
        if {$verb eq "connect" && [$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
          lappend faults "line $number: no net $net_name"
        }
      }
      default {
        lappend faults "line $number: unknown command $verb"
        continue
      }
    }
    lappend commands $words
  }
  if {$faults ne {}} {
    error "rewire $path: [join $faults {; }]"
  }

  # APPLY
  set changed [dict create]
  foreach words $commands {
    lassign $words verb inst_name pin net_name
    switch -- $verb {
      net {
        set name [lindex $words 1]
        odb::dbNet_create $block $name
        dict set changed $name 1
      }
      connect - disconnect {
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$verb eq "connect" && $old ne "NULL" && [$old getName] eq $net_name} {
          continue
        }

        # Spares and their tie nets are dont_touch, which odb enforces on
        # every connection change, so the flag is lifted for the change only.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$old ne "NULL"} {
          set old_held [$old isDoNotTouch]
          $old setDoNotTouch 0
          $iterm disconnect
          $old setDoNotTouch $old_held
          dict set changed [$old getName] 1
        }
        if {$verb eq "connect"} {
          set net [$block findNet $net_name]
          set net_held [$net isDoNotTouch]
          $net setDoNotTouch 0
          $iterm connect $net
          $net setDoNotTouch $net_held
          dict set changed $net_name 1
        }
        $inst setDoNotTouch $held
      }
    }
  }

  set nets [lsort [dict keys $changed]]
  puts "rewire: [llength $commands] commands, [llength $nets] changed nets"
  foreach net $nets {
    puts "rewire: changed $net"
  }
  return $nets
}
