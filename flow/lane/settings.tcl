# PLATFORM
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL}                       ;# first tag gives taps, fill and tie cells
set sram_master fakeram_256x64
set thread_count 6

# FLOORPLAN
set start_utilization 0.54              ;# cells with scan plus the SRAM, over the core
set width_over_height 0.5
set frozen_outline {}                   ;# {width height} in um, set at RTL freeze
set macro_halo 3.0                      ;# rows kept clear west and north of the SRAM
set tap_distance 25                     ;# the kit allows 30 um from any cell to a tap
set pin_layers {M3 M5}
set pin_corner_keepout 1.0
set m6_band_share [expr {1.0 / 3.0}]    ;# M6 tracks left to the top's buses

# POWER GRID
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513}

# SCAN
set scan_chain_count 4
set lockup_master DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {*.stage1$_*}      ;# first register of each synchronizer

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_ASAP7_75t_SL ICG* DLL* DHL*}
