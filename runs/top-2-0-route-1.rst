Top route of release 2.0, run 1
===============================

The placement of run top-2-0-place-1 taken on through the clock tree,
global route, detailed route and one round of repair on extracted wires, at
the 2.0 clocks. It is a measurement for the 2.0 fix plan: no RTL was
changed, and the lane's timing views are those of release 1.2, built at
1.0 ns. Run at commit 1dcdf11 on the build of top-2-0-place-1:

.. code-block:: text

   make -o build/r1_2/dfe_lane/pnr/dfe_lane_1_2.lef -o build/r1_2/dfe_lane/pnr/dfe_lane_1_2.ss.lib \
     -o build/r1_2/dfe_lane/pnr/dfe_lane_1_2.ff.lib top-cts-2.0 top-groute-2.0 top-route-2.0 \
     top-cts-trial-2.0 top-groute-trial-2.0 top-route-trial-2.0

For comparison the same trial report was run on the release 1.0 top
(``build/panaca_dfe/pnr``, rebuilt byte for byte) at 1.0 ns with the 1.0
lane views, at the same stages.

Clock tree and routing
----------------------

The trunks, taps and latency matching are those of 1.x. clk_h and clk_q
leave the root 76.0 and 81.3 ps behind clk_smp, and the segment trees were
brought to the lane flops' mean arrival (515.2 ps for clk_smp at SS) with
3 to 7 delay buffers each. After routing, at SS:

.. code-block:: text

   CLOCK 4_route ss_func clk_smp: lane pins 219.5 to 229.7 ps, top registers 422.3 to 486.4 ps (2004)
   CLOCK 4_route ss_func clk_h: lane pins 289.9 to 298.3 ps, top registers 431.5 to 461.7 ps (8)
   CLOCK 4_route ss_func clk_q: lane pins 295.5 to 306.0 ps, top registers 422.3 to 481.0 ps (1063)

clk_smp reaches the farthest lane pin in 229.7 ps, inside the 300 ps that
the clock plan gives the top.

Global routing ended with 2 tracks short on 2 gcell edges, and the
detailed router reached 0 violations. The repair on extracted wires routed
567 nets again, and the signal wires total 338,851 um (338,591 um in 1.2).
Setup repair after the tree resized 5,404 cells, 773 of them to SLVT. Hold
repair added 2,148 buffers after the tree, 1,782 on global routes and 291
on extracted wires (1.0: 2,187, 1,546 and 320).

=================== ============ ============ ===================
figure              1.0 top      2.0 trial    note
                    at 1.0 ns    at 0.908 ns
=================== ============ ============ ===================
cells (own)         24,420       22,819       without taps
cell area           2,750.6 um2  2,672.2 um2
SLVT                0             987 (4.3%)  limit 28%
setup WNS, SS       -0.0 ps      -0.0 ps      a lockup latch that
                                              borrows, as in 1.x
hold WNS, FF        +10.5 ps     +11.7 ps
=================== ============ ============ ===================

Worst paths by class
--------------------

The classes are those of run top-2-0-place-1. Slack at SS on extracted
wires, with the global route estimate beside it. Scan stitching, whose
worst path is the lockup latch after lane 0's chain that borrows (0.0 ps),
is left out of the table.

============================== ======== ======== ========= ============================== =================================
class                          global   routed   1.0       start point                    endpoint
                               route             routed
============================== ======== ======== ========= ============================== =================================
port in (adc_valid)            +11.4    +17.3    +112.5    adc_valid                      u_adc_capture.smp_valid[3]
port out (out_data)            +40.5    +54.3    +74.2     u_out_stage.out_data[26]       out_data[26]
exchange, top to lane          +94.5    +125.4   +195.0    u_xchg.exchange[86]            u_lane7/xi_data[38]
fanout (19 loads)              +106.8   +119.1   +294.5    u_clk_rst.div_count[1]         u_corr_engine.stage_data[95]
clock gate                     +133.2   +150.8   +272.4    u_clk_rst.stop_history[1]      u_clk_rst.u_q_gate.u_icg/ENA
lane pin (nb_data)             +140.4   +159.5   +247.1    u_out_stage.out_data[28]       u_lane2/nb_data[0]
SRAM                           +198.5   +209.4   +491.6    u_corr_engine.g_ram[2] read    u_corr_engine.sum[191]
wire                           +203.1   +216.8   +315.9    u_clk_rst.div_count[1]         u_corr_engine.stage_data[50]
logic depth (12 cells)         +235.7   +246.1   +342.4    u_clk_rst.reset_done_q         u_reg_hub.host_rdata[30]
Vt and size                    +360.9   +372.5   +371.0    u_clk_rst.reset_done_q         u_reg_hub.scratch[9]
exchange, lane to top          +392.0   +398.1   +488.7    u_lane7/xo_data[9]             u_xchg.exchange[177]
============================== ======== ======== ========= ============================== =================================

The port and exchange paths are repeater chains: on the ADC capture 271.5
of its 292.5 ps of cells are buffers, on the top-to-lane hop 404.6 of
426.9 ps. Only two classes are cell-bound. The fanout and wire classes both
start at the divider counter in the clock root fence, whose bit feeds the
correlation engine's stage registers across the spine.

Hold at FF on extracted wires, worst by class: scan stitching +11.7 ps
(u_xchg.exchange[40]/SI), registers +16.1 ps (u_clk_rst.drain_history[59]),
SRAM +21.4 ps (u_corr_engine.g_ram[0] waddr_in[0]), port out +48.8 ps,
ADC capture +50.2 ps, exchange lane to top +58.3 ps, nb_data +60.3 ps and
exchange top to lane +76.6 ps.

Clock pairs
-----------

Every ordered pair of the functional clocks with its own edge distance,
setup at SS and hold at FF, on extracted wires. The pairs from clk_h to
clk_smp and clk_q have no path at the top. The 1.0 column is the same pair
at 1.0 ns, whose distances are 1,000, 2,000 and 4,000 ps.

======== ======== =========== ========= ========= ================================ =========
launch   capture  edges (ps)  SS setup  1.0 SS    setup endpoint                   FF hold
======== ======== =========== ========= ========= ================================ =========
clk_smp  clk_smp  908         +119.1    +195.0    u_corr_engine.stage_data[95]     +16.1
clk_smp  clk_h    908         +159.5    +232.4    u_lane2/nb_data[0]               +43.3
clk_smp  clk_q    908         +246.1    +310.9    u_reg_hub.host_rdata[30]         +34.3
clk_q    clk_smp  908         +141.1    +327.8    u_corr_engine.stage_data[95]     +49.8
clk_q    clk_h    1,816       +681.9    +878.3    u_lane4/reg_addr[0]              +206.5
clk_h    clk_h    1,816       +1442.9   +1603.4   u_lane7/rst_h                    +48.7
clk_q    clk_q    3,632       +209.4    +491.6    u_corr_engine.sum[191]           +18.0
======== ======== =========== ========= ========= ================================ =========

Hold is timed on the same edge (0 ps) for every pair. The pairs two clk_smp
periods apart at the top (clk_q to clk_h, clk_h to clk_h) keep more than
680 ps. Review K3's pair, the COEF write into u_lms.acc, lies inside the
lane and is not seen through the 1.2 views.

The clk_cfg crossings keep their 2 ns bound with 1,391.7 ps (clk_cfg to
clk_q), 1,652.4 ps (clk_q to clk_cfg) and 1,665.7 ps (clk_smp to clk_cfg)
to spare, and clk_cfg to clk_cfg has +4,270.1 ps. In the stitching that
func mode also times, the crossings are now only clk_smp to clk_cfg and
clk_cfg to clk_q, under the same bound.

Port paths and hops
-------------------

====================== ======= ===================== ============================================
path                   budget  routed: used, slack   worst endpoint
====================== ======= ===================== ============================================
ADC capture            430.8   413.5, +17.3          u_adc_capture.smp_valid[3] (from adc_valid)
output                 380.8   326.4, +54.3          out_data[26]
exchange lane to top           +398.1                u_xchg.exchange[177]
exchange top to lane           +125.4                u_lane7/xi_data[38]
nb_data (LMS loop)             +159.5                u_lane2/nb_data[0]
lane result to output          +328.3                u_out_stage.out_valid (from u_lane1/dout_valid)
====================== ======= ===================== ============================================

The 1.0 top used 407.5 of 520 ps on the ADC capture and 395.8 of 470 ps on
the output path at the same stage. The 2.0 paths are shorter because setup
repair worked on them with SLVT (4 of 10 cells on the ADC path, 7 of 8 on
the output path). Note that the architecture gives +67.5 ps for the 1.2 ADC
capture at sign-off, where this report reads +112.5 ps on the 1.0 routed
top. We did not find the cause, so the ADC margin is uncertain by up to
45 ps.

Sign-off on the routed trial
----------------------------

A scratch configuration in the build folder (not committed) gave sign-off
the routed DEF (``4_route.def``), the 2.0 synthesized netlist and copies of
the 1.2 lane views under the 2.0 names, with the 2.0 limits, modes and
macros and, since no 2.0 lane run exists, each lane at 10.36 mW (9.41 mW of
1.2 times the clock ratio 1.101). Runs ``--only power,ir`` and
``--only slack`` at four jobs, 10 and 1.5 minutes:

.. code-block:: text

   PASS  power        5 of 5 items passed, 444 s
   PASS  ir           2 of 2 items passed, 604 s
   figures: power_mw=105.06 ir_drop_pct=0.945
   FAIL  slack        35 of 36 items passed, 90 s
           fail min_period/func/SS: -0.078648 ns (at least 0), u_lane0/clk_smp; 8 of 8 endpoints miss
   figures: period_ns=0.908 setup_slack_ns=0 hold_slack_ns=0.011344

- Power 105.06 mW at 0.908 ns with the eight lanes and the four register
  files at 1.66 mW, from the workload run on the routed netlist (6,780.8 ns)
  without glitches (1.2: 95.7 mW). The macro figures rest on stated values
  and typical-only views, so power and drop are estimates.
- Static IR drop 0.95% (6.6 mV) against the 2.2% share of the top. Scaled
  from 1.2 by power instead (1.13% x 105.06 / 95.7) it would be 1.24%. We
  did not find why sign-off reads less drop than in 1.2 at more power. A
  likely part is that the lanes enter here at a stated power where 1.2
  took their own run. Either figure leaves more than 0.9 points.
- Setup and hold of the top met (setup 0 on the borrowing lockup latch,
  hold +11.3 ps). The one failing item is the lane's own: the 1.2 lane view
  gives clk_smp a minimum period of 0.987 ns, 78.6 ps over 0.908 ns, which
  is the lane's shortfall that the 2.0 lane must close.
- With sign-off's extracted parasitics read into the trial report, the
  port and hop figures move by under 15 ps: ADC capture +18.2 ps, output
  +53.7 ps, exchange top to lane +139.4 ps, nb_data +167.8 ps.

Fix plan by class
-----------------

With the 1.2 lane views the routed top meets every setup and hold check at
0.908 ns, so the plan keeps margin where the 2.0 lane views, sign-off's
extraction and the ADC uncertainty above can take it. Gains are estimates:
SLVT buffers are about 17% faster than LVT at SS (BUFx2, BUFx4f and BUFx6f
tables at 20 ps input slew), and a crossing of the lane row (about 115 um)
costs about 200 to 270 ps of repeaters, as on the ADC and exchange paths
here.

- Vt and size, within 28% SLVT (4.3% now). Setup repair stops at its 5 to
  10 ps margin, so paths with more slack keep LVT. A margin of about 30 ps
  after the tree would give SLVT to the exchange hop (427 ps of LVT cells,
  about +70 ps), nb_data (333 ps, 1 SLVT, about +50 ps), the ADC capture
  (6 of 10 cells LVT, about +30 ps) and the divider fanout path (about
  +25 ps), for an estimated 2 to 4 points of SLVT. The output path is
  already 7 of 8 SLVT (about +4 ps left).
- Placement, for the wire-bound ADC capture: adc_valid enters at the center
  of the south edge and fans to eight valid registers in four column fences.
  Placing each column's valid registers at the inner end of its capture
  fence shortens the outer columns by about 25 um, an estimated +30 to
  +50 ps. Pins and budgets stay.
- Output registers near the north pins (review K4): copies of the
  out_data and out_valid registers in the north strip, with the spine
  copies kept for nb_data. The output path would use about 100 of its
  380.8 ps (estimated +240 ps), and the lane-to-register hop would take the
  lane-row crossing instead, from +328.3 ps to about +130 ps. This is the RTL
  patch ``eco/r2_0/rtl/10-out-stage-copy.patch`` (reason: output path
  +54.3 ps routed, +40.5 ps at global route, out_data[26]). It keeps every
  register's cycle, and the equivalence proof shows the copies equal. It is
  needed only if the output margin is lost at sign-off.
- Exchange hop, top to lane (inside the LMS loop, +125.4 ps): Vt first. If
  the 2.0 lane's input pins take that margin, each exchange register gets a
  copy for the west and the east half of the die, each nearer its
  consumers, an estimated +100 ps for 192 more registers. This is
  ``eco/r2_0/rtl/20-xchg-copies.patch`` (reason: exchange top to lane
  +125.4 ps at u_lane7/xi_data[38]). It keeps every register's cycle and
  adds no stage to the loop.
- Fanout and wire classes, the divider count into the correlation engine
  (outside the loop, +119.1 ps): Vt first. If that is not enough, the
  snapshot enable is registered beside the engine from the counter's next
  value, an estimated +150 ps. This is ``eco/r2_0/rtl/30-corr-phase.patch``
  (reason: fanout class +119.1 ps at u_corr_engine.stage_data[95]). It keeps
  every register's cycle, because the new register holds the decode of the
  present count.
- SRAM (+209.4 ps on the 3.632 ns clk_q path), logic depth (+246.1 ps),
  clock gate (+150.8 ps) and the register bus (+681.9 ps and more): no
  action. The correlation engine and the register path may take a pipeline
  stage if a later view takes their margin.
- No pipelining of the capture or output stage is planned. It would add a
  cycle of latency and change the model, and the measured margins do not
  call for it.
- Hold at FF (+11.7 ps) holds with the 1.x margins. More SLVT will need
  more hold buffers, about 2,000 a stage now, as in 1.0.
- The scan stitching order of the 2.0 flow stays: it keeps the clk_cfg
  groups between clk_smp and clk_q, so no exception is added (run
  top-2-0-place-1).

Not checked
-----------

- Paths inside the lanes and the lane's pin timing at 0.908 ns, which come
  with the 2.0 lane views. The 1.2 view's minimum period fails sign-off, as
  expected.
- Flat timing, the clock report and the ratio report of the project, which
  need the 2.0 lane layout.
- Sign-off beyond power, ir and slack on this trial: no DRC, LVS, frozen,
  routing or electrical check was run, and no GDS was made.
- The 1.2 ADC capture figure of the architecture (+67.5 ps) against this
  report's +112.5 ps on the 1.0 layout, as above.
