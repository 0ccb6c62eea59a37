# SLVT BY NAMED CELLS
# The exchange repeater chains from the top's registers into the lanes and
# the divider count's fanout into the correlation engine go to SLVT after
# setup repair. Both are repeater-bound paths that span the spine. The
# exchange hop lies in the LMS loop, where no stage can be added, and its
# margin is what the 2.0 lane's input pins take. A repair margin would not
# reach either class while other paths fail first, and would reach paths
# that need no SLVT. The lane-to-top chains keep LVT, since that hop has
# about four times the margin. The nb_data and nb_valid cells are never
# swapped: the lanes' hold budget counts on their least arrival. Hold
# buffers keep LVT. The step runs again after each slew repair, which sizes
# swapped cells back to LVT and adds repeaters to the chains.
source [file join [file dirname [info script]] vt_classes.tcl]

set vt_classes_now [vt_classes]
set nb_cells [dict get $vt_classes_now "nb_data, nb_valid"]
set swapped 0
set left_out 0
foreach class {"exchange, top to lane" "divider fanout"} {
  set class_swapped 0
  foreach name [dict get $vt_classes_now $class] {
    if {$name in $nb_cells} {
      incr left_out
      continue
    }
    if {[string match hold* $name]} {
      continue
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL slvt]} {
      continue
    }
    if {[[ord::get_db] findMaster $slvt] eq "NULL"} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slvt] 0]
    incr class_swapped
  }
  puts [format "VT SWAP %s: %d cells to SLVT" $class $class_swapped]
  incr swapped $class_swapped
}
puts "VT SWAP: $swapped cells to SLVT, $left_out cells on nb_data or nb_valid paths left out"

# Synthesis maps a few cells to SLVT on its own, and repair may leave some
# on a chain that it split.
vt_nb_lvt "VT SWAP"
vt_report [vt_classes] "VT SWAP"
