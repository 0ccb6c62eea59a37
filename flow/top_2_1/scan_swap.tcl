# SCAN REGISTERS
# Every plain DFFHQN register of the top becomes its SDFH twin, which has the
# same QN output, with SE on scan_en. SI is joined when the chains are
# stitched. The divider counter stays a plain register because it must hold
# its state in shift, when scan_mode stops it.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set unscanned {u_clk_rst.div_count*}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![string match DFF* $base]} {
    continue
  }
  set name [$inst getName]
  if {[string match $unscanned $name]} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_twins $base]} {
    error "register $name is a $base, which has no scan twin"
  }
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
if {[llength $kept] != 2} {
  error "expected the two divider counter registers off the chains, found [llength $kept]: $kept"
}
puts "SCAN: $swapped registers swapped to their SDFH twins, [llength $kept] kept plain ([join $kept {, }])"
