set top_corners SS
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] vt_classes.tcl]

# DESIGN
read_db $::env(VT_CHECK_DB)
read_sdc $::env(TOP_SDC_FUNC)

# The failing case gives one cell of an nb_data path its SLVT twin.
set nb_cells [dict get [vt_classes] "nb_data, nb_valid"]
if {[info exists ::env(VT_CHECK_SPOIL)]} {
  foreach name $nb_cells {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL slvt]} {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $slvt]
      puts "VT CHECK: $name made $slvt for the failing case"
      break
    }
  }
}

# SHARE BY CLASS
vt_report [vt_classes] "VT CHECK"

# NB_DATA AND NB_VALID STAY OFF SLVT
set found {}
foreach name $nb_cells {
  if {[vt_is_slvt $name]} {
    lappend found $name
  }
}
if {[llength $found] > 0} {
  puts "VT CHECK FAIL: [llength $found] SLVT cells on nb_data or nb_valid paths: [join [lrange $found 0 9] {, }]"
  exit 1
}
puts "VT CHECK PASS: no SLVT cell on the [llength $nb_cells] cells of nb_data and nb_valid paths"
