# SCAN REGISTERS
# Synthesis leaves plain DFFHQN registers. Each is rebuilt as its SDFH twin, which has the
# same QN output, with SE on scan_en. SI is joined when the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![string match DFF* $base]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    error "register [$inst getName] is a $base, which has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]_$suffix] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan registers: $swapped swapped to their SDFH twins"
