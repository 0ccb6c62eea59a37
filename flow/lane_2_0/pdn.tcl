# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the lane's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's supply pins are M4 rails. The core's M5 straps cross them, and this grid
# adds the vias between the two.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen


# The grid also makes pins of the rail ends at the die edge. The supply pins are rebuilt
# from their M6 shapes alone, where the top joins the lane.
foreach net_name {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set straps {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        odb::dbBox_create $pin {*}$strap
      }
      $pin setPlacementStatus FIRM
    }
  }
}
