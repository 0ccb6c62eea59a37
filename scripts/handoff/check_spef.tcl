source [file join [file dirname [info script]] procs.tcl]
set top $::env(HANDOFF_TOP)
set spef $::env(HANDOFF_SPEF)

# DESIGN
read_corner_libraries $::env(HANDOFF_CORNER) [lindex [array get ::env HANDOFF_BLOCK_LIB] 1]
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $spef

# NETS
# Every net with a load must have its wires in the SPEF. A driver whose net
# has no load, and an output left without a net, such as an adder's unused
# carry, have no wire and no entry.
set file [open $spef]
set entries 0
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr entries
  }
}
close $file

set nets [llength [get_nets *]]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded {}
set open_pins {}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    lappend open_pins $name
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] || [llength $ports]} {
    lappend missing [get_full_name $net]
  } else {
    lappend unloaded [get_full_name $net]
  }
}

set failed 0
if {[llength $missing]} {
  puts "FAIL $top: [llength $missing] nets with loads have no parasitics, [lrange $missing 0 4]"
  set failed 1
}
if {$entries != $nets - [llength $unloaded]} {
  puts "FAIL $top: $entries nets in [file tail $spef], against $nets in the netlist less [llength $unloaded] without a load"
  set failed 1
}
puts "[expr {$failed ? "FAIL" : "PASS"}] $top: $entries nets in [file tail $spef], $nets in the netlist,\
  [llength $unloaded] of them without a load or wire, [llength $open_pins] outputs without a net"
exit $failed
