Top placement of release 2.0, run 1
===================================

The first placement of panaca_dfe at the release 2.0 clocks (clk_smp
0.908 ns, clk_h 1.816 ns, clk_q 3.632 ns), from a new synthesis of the 1.2
RTL with the 2.0 constraints, on the floorplan of release 1.2. It is a
measurement: no RTL was changed. The lane's timing views are those of
release 1.2, built at 1.0 ns, and its abstract has the pins and outline of
the 2.0 lane. Paths inside the lanes are therefore not seen here.

Run at commit 5d6abdf from an empty 2.0 top folder, with the 1.2 lane views
copied into the build and held as they were:

.. code-block:: text

   make -o build/r1_2/dfe_lane/pnr/dfe_lane_1_2.lef -o build/r1_2/dfe_lane/pnr/dfe_lane_1_2.ss.lib \
     -o build/r1_2/dfe_lane/pnr/dfe_lane_1_2.ff.lib synth-top-2.0 top-place-2.0 top-place-trial-2.0 \
     top-picture-2.0

Synthesis to global route with every trial report took under two minutes
at four threads, and a second run from an empty folder gave the same DEF
files and reports.

.. image:: top-2-0-place-1.png
   :width: 400

The exchange registers are drawn in green, the capture registers in yellow
and the output registers in teal, as in the 1.x records.

Synthesis and placement
-----------------------

Synthesis of the 2.0 top gave 7,603 cells, 2,093 of them registers, and
2,258.5 um2, against 7,575 cells in 1.2. Its own estimate left 35 ps at
0.908 ns, with the output path from u_out_stage.out_valid as its latest.

The floorplan script is the 1.2 one, so the die (259.200 x 287.280 um),
the lane places, the channels of 10.422 um and every pin come out as in 1.2.
The fences, the clock root and the clock buffer sites are those of 1.x.

.. code-block:: text

   FLOORPLAN: lane 51.786 x 103.140 um, channel 10.422 um, spine 60.480 um, die 259.200 x 287.280 um
   FENCE: exchange_129 holds 192 cells in x 117.1 to 142.1 um
   SCAN: 2091 top registers in 16 segments, 50 lockup latches
   PLACE: 16037 cells of the top's own, 1999 um2

Placement overflow ended at 0.097 after both the first and the
timing-driven pass.

clk_cfg in the scan chains
--------------------------

The first placement stitched the chains as 1.x does, with the clock trees
of a segment in name order, so a clk_cfg group came right before a clk_h
group. func mode times the stitching too, and at 0.908 ns the clk_cfg
edges come within 4 ps of some clk_smp and clk_h edges, because 5 ns and
0.908 ns have no common multiple below 1,135 ns. In 1.x the closest edges
of the pair were 500 ps apart. The lockup latch after the clk_cfg group
failed at once:

.. code-block:: text

   Startpoint: scan_lockup_14_43 (negative level-sensitive latch clocked by clk_cfg)
   Endpoint: u_clk_rst.lane_rst_h[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_h)
              942500.0   clock clk_cfg (fall edge)
              942504.0   clock clk_h (rise edge)
                -142.3   slack (VIOLATED)

After the clock tree the same pair read -372.5 ps. Repair then worked on
two endpoints that no repair can close and left 26.3% of the cells SLVT.

We mended the stitching in the 2.0 flow and added no exception: each
clk_cfg group now follows the clk_smp group and comes right before a clk_q
group, the two pairs that the clk_cfg crossing bound covers, and the
stitching stops if a segment has clk_cfg registers and no clk_q group to
follow them. Only chains 0 and 14 hold clk_cfg registers, and both have
clk_q registers.

========================== ================ ===============
figure (SS, func)          first placement  run 1
========================== ================ ===============
setup WNS at placement     -142.3 ps        +50.8 ps
setup TNS at placement     -265.1 ps        0
setup WNS after the tree   -372.5 ps        -0.0 ps (a latch
                                            that borrows)
SLVT after the tree        26.3%            5.7%
cells after the tree       18,263           18,170
========================== ================ ===============

Timing at placement
-------------------

Clocks are ideal at this stage, wires are estimated from placement, and
the derates and uncertainties are those of the 2.0 constraints. The report
(``build/r2_0/panaca_dfe/pnr/reports/2_place_trial_ss.rpt`` and ``_ff``)
classes each endpoint's worst path by its ends first (scan stitching,
ports, lane pins, SRAMs, clock gates). A path between two of the top's
registers is then fanout-bound when a net on it drives 16 pins or more,
wire-bound when wires and repeaters take 40% of its delay, depth-bound at
10 cells or more, and one for Vt and size otherwise.

================================ ======= ========================================= ====================================
class (SS setup)                 slack   start point                               endpoint
================================ ======= ========================================= ====================================
port out (out_data)              +50.8   u_out_stage.out_data[171]                 out_data[171]
port in (adc_valid)              +140.1  adc_valid                                 u_adc_capture.smp_valid[0]
SRAM                             +202.7  u_corr_engine.g_ram[2].u_ram.u_sram       u_corr_engine.sum[191]
exchange, top to lane            +277.5  u_xchg.exchange[59]                       u_lane7/xi_data[11]
lane pin (nb_data)               +324.3  u_out_stage.out_data[62]                  u_lane3/nb_data[6]
Vt and size                      +337.8  u_clk_rst.reset_done_q                    u_reg_hub.host_rdata[23]
fanout (23 loads)                +344.0  u_clk_rst.reset_done_q                    u_reg_hub.host_rdata[13]
wire                             +384.3  u_clk_rst.div_count[1]                    u_corr_engine.stage_data[82]
exchange, lane to top            +498.9  u_lane7/xo_data[4]                        u_xchg.exchange[172]
clock gate                       +544.6  u_clk_rst.stop_history[0]                 u_clk_rst.u_q_gate.u_icg/ENA
logic depth (62 cells, clk_q)    +1316.3 u_corr_engine.sweep_addr[1]               u_corr_engine.product[2][26]
================================ ======= ========================================= ====================================

At FF the only hold misses are at the SRAM data pins (-18.9 ps at
u_corr_engine.g_ram[1].u_ram.u_sram/wdata_in[42], 261 endpoints), as in 1.x
at this stage: the tree stage gives each SRAM its own earlier clock buffer
and repairs the rest. Every other class holds by +12.9 ps or more.

Every ordered pair of the functional clocks, at SS with its own edge
distance. clk_h launches nothing at the top but the lanes' rst_h, so the
pairs from clk_h to clk_smp and clk_q have no path here.

======== ======== ============ ======== =========================================
launch   capture  edges (ps)   slack    endpoint
======== ======== ============ ======== =========================================
clk_smp  clk_smp  908          +277.5   u_lane7/xi_data[11]
clk_smp  clk_h    908          +283.2   u_lane4/nb_valid
clk_smp  clk_q    908          +337.8   u_reg_hub.host_rdata[23]
clk_q    clk_smp  908          +428.3   u_corr_engine.stage_data[118]
clk_q    clk_h    1,816        +842.0   u_lane4/reg_addr[0]
clk_h    clk_h    1,816        +1478.6  u_lane7/rst_h
clk_q    clk_q    3,632        +202.7   u_corr_engine.sum[191]
======== ======== ============ ======== =========================================

The crossings with clk_cfg stay under their 2 ns bound with 1,405.7 ps
(clk_cfg to clk_q), 1,818.1 ps (clk_q to clk_cfg) and 1,873.4 ps (clk_smp to
clk_cfg) to spare.

Port paths against the budgets inside the top, 430.8 ps for the ADC capture
and 380.8 ps for the output: the ADC capture uses 290.7 ps (+140.1 ps, at
u_adc_capture.smp_valid[0]) and the output 330.0 ps (+50.8 ps, at
out_data[171]).

The same report on the 1.0 top's placement at 1.0 ns gives +67.9 ps on the
output path (402.1 of 470 ps) and +186.0 ps on the ADC capture (334.0 of
520 ps).

Not checked
-----------

- Paths inside the lanes, among them the COEF write into u_lms.acc (review
  K3) and the lane input paths of the exchange, which the 2.0 lane views
  will bring.
- Clock skew and hold with a built tree, which the next stages give
  (run top-2-0-route-1).
- The floorplan and scan check of the project, and sign-off's frozen check
  of the pins and outline against the 1.2 top, which were not run on this
  placement.
