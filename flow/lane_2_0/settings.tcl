# PLATFORM
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL}                       ;# first tag gives taps and tie cells
set sram_master fakeram_256x64
set thread_count 4

# FLOORPLAN
set start_utilization 0.54              ;# cells with scan plus the SRAM, over the core
set width_over_height 0.5
set frozen_outline {51.786 103.140}     ;# um, the specification's outline
set macro_halo 3.0                      ;# rows kept clear west and north of the SRAM
set tap_distance 25                     ;# the kit allows 30 um from any cell to a tap
set pin_layers {M3 M5}
set pin_corner_keepout 1.0
set strap_keepout 0.1                    ;# um kept clear of the M5 strap pairs by M5 pins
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
set port_buffer BUFx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDFH*_ASAP7_75t_SL ICG* DLL* DHL*}

# CLOCK TREE
# Insertion is the mean latency of each clock's registers at SS after routing, counted
# from clk_smp at the lane pin. The constraints give clk_h and clk_q the top's lag at the
# pins as source latency, so one target for all three clocks balances the crossings, and
# the divided trees come out shorter by that lag. The difference is made of root buffers
# on clk_smp, cells as in the top's divider, so that it follows the lag over corners.
# The placement estimate reads a tree about 8 ps longer than its routed wires do, and the
# root buffers aim that much higher. The skew limit includes what the tree builder keeps
# back for routing.
set tree_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_skew_limit 25
set tree_insertion {clk_smp 250 clk_h 250 clk_q 250}
set tree_estimate_excess 8
set setup_margin 10
set hold_margin 10                     ;# sign-off reads FF hold 2 ps worse than the flow's extraction

# The kit's delay cells are barred with the other weak cells by *xp*. Hold repair takes
# them, because they need a third of the buffers that BUFx2 does for the same delay.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router.
set route_adjustment 0.25

# ECO
# The routed lane gets a repair round when an extracted hold slack falls under this (ps).
# Sign-off reads FF hold up to 2 ps worse, and the lane must keep 6 ps there alone.
set eco_hold_margin 9

# FINISH
# Every row gap is filled, with decoupling cells where they fit, in each threshold
# flavor, since a gap takes the flavor of its neighbors. The SRAM has no layout of its
# own and stays an empty cell in the GDS.
set fill_cells {}
foreach tag $vt_tags {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}
set view_corners {SS TT FF}
