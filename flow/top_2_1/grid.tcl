# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 stay in the spine, channels and strips, since over a lane they
# are the lane's own. M7 to M9 cross the whole die.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock via arrays above M6 break the cut spacing of V6 and V8, so the cuts
# are spread to 0.078 and 0.114 um.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -macro -cells dfe_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# CORRELATION SRAMS
define_pdn_grid -name rams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# The core grid's M5 and M6 would run on through the lanes' free M6 bands,
# which belong to the top's signals, and M5 straps would end on the lane
# pins. Obstructions over the lanes and their halo keep those straps out
# while the grid is built, and are removed after it.
set keep_out {}
set margin [ord::microns_to_dbu $halo]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_lane"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keep_out [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}
