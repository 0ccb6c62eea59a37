Top closure of release 2.0, run 3
=================================

The 2.0 top at 0.908 ns on the views of the closed 2.0 lane (run
lane-2-0-close-1), with the clock tree changes that bring the divided
clocks' lag at the lane pins into the lane's window and clk_h's port
registers into sign-off's window. This is the final 2.0 top. Run at commit 5863fda with the lane
folder of lane-2-0-close-1 in ``build/r2_0/dfe_lane``:

.. code-block:: text

   make top-cts-2.0 top-cts-trial-2.0 top-groute-2.0 top-groute-trial-2.0 top-route-2.0 \
     top-route-trial-2.0 top-eco-2.0 top-final-2.0 top-gds-2.0 top-vt-check-2.0 \
     top-vt-check-bad-2.0 top-nb-arrival-2.0 top-lane-lag-2.0 top-picture-final-2.0

.. image:: top-2-0-close-3.png
   :width: 400

Exchange registers are green, capture registers yellow and output
registers teal, as in the earlier records.

Clock tree
----------

Two changes to the clock tree stage, both measured in the stage itself.

- The lane's constraints take clk_h and clk_q at its pins 65.7 and
  66.7 ps after clk_smp at SS, and run top-2-0-close-2 gave 76.4 and
  80.9 ps. The lag is the divider's gate, buffer and multiplexer, which
  sign-off's clock path reads at 80.8 ps on clk_h. The stage now sizes the
  clk_smp trunk buffer to the size whose mean lag comes nearest the lane's
  figure. A delay buffer ahead of the trunk was tried first and took the
  lag to 54.1 and 59.1 ps routed, too far.
- The scan-clock padding of the divided roots now matches the lag at the
  lane pins instead of at the multiplexers, where steps of one BUFx4 had
  left shift 5 to 10 ps short of func (71.6 against 76.9 ps on clk_h, run
  top-2-0-close-2). A smaller last buffer is tried and kept only where it
  brings the lag nearer. Here it did not, for either clock, and three
  BUFx4 stayed.
- Sign-off failed clk_h port skew in runs 1 and 2 (0.10022 ns against
  0.0908 ns): six scan_out ports are driven by lane_rst_h registers, and
  the mean of clk_h counts the eight lockup latches at the lane taps. The
  clk_h segments are now held at most 5% of the period, less 20 ps, above
  the mean of both.

.. code-block:: text

   LATENCY divided clocks at the lane pins: 69.0 ps behind clk_smp with a BUFx8_ASAP7_75t_L clk_smp trunk, lane's figure 66.2 ps
   LATENCY clk_h at the lane pins behind clk_smp: 66.1 ps in func, 64.4 ps in shift with 3 delay buffers (-17.1 ps before)
   LATENCY clk_h segments held at 471.1 ps, under the lanes' 512.3 ps, for 8 lockup latches at the taps

Lag at the lane pins (``top-lane-lag-2.0``, the same method and, on run
top-2-0-close-2's layout, the same figures as the checks' lag check),
least to most over the eight lanes in ps. The window is the mean and range
that the lane's constraints of that mode give (func and shift differ), and
the spare is the smaller distance to its ends.

====== ===== ======= =============== =============== ============== ======= =======
corner mode  clock   window          run 2           run 3          spare 2 spare 3
====== ===== ======= =============== =============== ============== ======= =======
SS     func  clk_h   9.7 to 121.7    31.6 to 121.3   17.9 to 105.8  0.4     8.2
SS     func  clk_q   10.7 to 122.7   37.9 to 128.7   24.9 to 113.7  -6.0    9.0
SS     shift clk_h   -13.9 to 126.1  16.0 to 116.7   6.2 to 107.5   9.4     18.6
SS     shift clk_q   -12.8 to 127.2  22.1 to 124.0   13.1 to 115.3  3.2     11.9
TT     func  clk_h   3.7 to 91.7     21.5 to 89.8    13.0 to 79.4   1.9     9.3
TT     func  clk_q   3.7 to 91.7     26.6 to 94.9    18.3 to 85.0   -3.2    6.7
TT     shift clk_h   -10.9 to 95.1   12.5 to 87.5    6.6 to 81.3    7.6     13.8
TT     shift clk_q   -10.8 to 95.2   17.6 to 92.5    11.8 to 86.7   2.7     8.5
FF     func  clk_h   0.0 to 74.0     16.0 to 71.2    10.5 to 64.3   2.8     9.7
FF     func  clk_q   -0.5 to 73.5    20.5 to 75.2    14.8 to 68.8   -1.7    4.7
FF     shift clk_h   -9.2 to 76.8    11.2 to 70.2    7.7 to 66.3    6.6     10.5
FF     shift clk_q   -9.6 to 76.4    15.6 to 74.1    12.0 to 70.6   2.3     5.8
====== ===== ======= =============== =============== ============== ======= =======

Every item is inside its window now, with 5 ps to spare but for clk_q at
FF in func (4.7 ps by this report). The checks' lag check
(timing-lag-2.0), run on this layout, passes every lag and nb line by its
own flat sessions, with 4.8 ps to spare at worst (FF, func, clk_q). The
lanes differ by up to 10 ps on one clock (lane 1 early on clk_h, lanes 2
and 6 late), which takes that much of each window. Routed, the shift lag
reads about 5 ps under func at SS, where the tree stage's estimate had
them 2 ps apart.

Vt, nb_data and the ECO stage
-----------------------------

The SLVT step and the nb_data hold of run top-2-0-close-1 are unchanged.
On the final database (``top-vt-check-2.0``, which passes, and its failing
case, which fails as it must):

================================ ========= ======== =======
class                            cells     SLVT     share
================================ ========= ======== =======
nb_data, nb_valid                1,579     0        0.0%
exchange, top to lane            3,177     3,177    100.0%
exchange, lane to top            572       13       2.3%
divider fanout                   62        56       90.3%
ADC capture                      1,096     81       7.4%
output                           1,256     742      59.1%
top, all own cells               23,013    4,131    18.0%
================================ ========= ======== =======

The least nb_data arrival at a lane pin after that lane's mean clk_smp
register arrival is 32.2 ps at FF and 60.7 ps at SS (lane 4, both modes),
against the lane's -min of 20 and 40 ps (``top-nb-arrival-2.0``). The ECO
stage found no endpoint below -0.05 ps on the routed database and left it
as it was.

Slacks by class
---------------

SS setup in ps, from the flow's trial report, against the trial of run
top-2-0-route-1 (1.2 lane views), at global route and routed.

============================== ======= ======= ======= ======= ===============================
class                          trial   trial   run 3   run 3   endpoint, run 3 routed
                               groute  routed  groute  routed
============================== ======= ======= ======= ======= ===============================
port in (adc_valid)            +11.4   +17.3   +85.0   +106.6  u_adc_capture.smp_valid[4]
port out (out_data)            +40.5   +54.3   +64.9   +72.3   out_data[59]
exchange, top to lane          +94.5   +125.4  +245.4  +238.3  u_lane7/xi_data[4]
fanout (divider count)         +106.8  +119.1  +132.6  +144.8  u_corr_engine.stage_data[55]
clock gate                     +133.2  +150.8  +168.6  +192.5  u_clk_rst.u_q_gate.u_icg/ENA
nb_valid                       \-      \-      +134.0  +163.9  u_lane4/nb_valid
nb_data                        +140.4  +159.5  +176.9  +194.3  u_lane3/nb_data[13]
SRAM                           +198.5  +209.4  +258.9  +258.7  u_corr_engine.sum[127]
logic depth                    +235.7  +246.1  +279.8  +284.0  u_reg_hub.host_rdata[6]
Vt and size                    +360.9  +372.5  +262.8  +263.0  u_reg_hub.host_rdata[4]
exchange, lane to top          +392.0  +398.1  +355.2  +371.4  u_xchg.exchange[181]
============================== ======= ======= ======= ======= ===============================

The worst setup path reads 0.0 ps at SS, on the lockup latch after lane
0's chain, which borrows, as in 1.x. FF hold in the flow is +12.6 ps
(u_xchg.exchange[143]/SI, shift). The wire class of the trial was the
divider count into the engine, which now falls in the fanout class.

ADC capture and output at sign-off
----------------------------------

From sign-off's own reports (``timing/func/SS`` of the run below: the
endpoint slacks, and the path in ``setup.rpt`` for the output):

============ ======= ======== ======== ======= ===========================
path         budget  flow     sign-off used    endpoint
============ ======= ======== ======== ======= ===========================
ADC capture  430.8   +106.6   +102.7   328.1   u_adc_capture.smp_valid[4]
output       380.8   +72.3    +109.6   271.2   out_data[59]
============ ======= ======== ======== ======= ===========================

The two timers agree on the ADC capture within 4 ps. On the output they
differ by 37 ps, nearly all in the required time. Both count the 500 ps
from the clock arrival at a reference register of the port registers'
mean. The flow's report takes that arrival early and credits the shared
clock path:

.. code-block:: text

                      423.7 1331.7   clock network delay (propagated)
                       29.8 1334.2   clock reconvergence pessimism
                            1334.2 ^ u_adc_capture.row_data[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     -500.0  834.2   output external delay

Sign-off takes it late, as its launch, with no credit:

.. code-block:: text

                    0.0266    0.0006    1.3950 ^ u_adc_capture.row_data[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    1.3678   clock reconvergence pessimism
                             -0.5000    0.8678   output external delay

That is 453.5 against 487.0 ps, or 33.5 of the 37.3 ps. The flow's figure
is the pessimistic one, and the output keeps +72.3 ps by it.

The trial's 45 ps
-----------------

The architecture's +67.5 ps for the 1.0 top's ADC capture and the trial
report's +112.5 ps came from two different layouts, not from two timers.
The +67.5 ps is from record setup-endpoints-1, which timed the top of run
top-signoff-4, the layout of top-route-2 on an earlier lane (its worst
endpoint u_adc_capture.smp_valid[5]). The +112.5 ps is the trial report
on the 1.0 top as it was released, top-route-7 on lane-route-12. On that
same layout sign-off reads +119.4 ps (run release-7, panaca_dfe_1_2 at SS
in func, u_adc_capture.smp_valid[7]). The remaining 6.9 ps were taken
apart in sessions of the trial report on the 1.0 final database, all at
the same endpoint:

=================================================== ========
session                                             slack
=================================================== ========
trial report, routed stage, flow's extraction        +112.5
final database with its own extraction               +112.3
the same with sign-off's parasitics of release-7     +114.0
and the constraints read again after the parasitics  +115.3
sign-off, release-7                                  +119.4
=================================================== ========

Sign-off's extraction sets its own via resistances (1.7 ps here). Reading
the constraints after the parasitics moves the reference register's
arrival (1.3 ps). The last 4.1 ps come with the reference register
itself: sign-off takes u_clk_rst.drain_history[1] for the mean of
clk_smp, the flow's sessions another register near the mean. No RTL
change was needed for the ADC capture in 2.0, at +102.7 ps by sign-off.

RTL timing patches
------------------

None is called for, so eco/r2_0/rtl stays empty: the output path keeps
+72.3 ps in the flow and +109.6 ps at sign-off (10-out-stage-copy), the
exchange hop into the lanes +238.3 and +249.4 ps (20-xchg-copies), and
the divider count into the engine +144.8 and +157.3 ps (30-corr-phase).

Sign-off
--------

The whole sign-off, drc included, at commit 5863fda:

.. code-block:: text

   signoff run signoff/panaca_dfe_2_0.toml -j 4 -D layouts=build/snap/close3 --out build/signoff/panaca_dfe_2_0.close3

``build/snap/close3`` holds copies of the final top files (5_final.def,
.gds, .odb, synthesized netlist) and of the lane views that
``build/r2_0`` held, equal to them by checksum (final DEF da2bdf54), so
that the layout could not change under the run. It took 72 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 643 s
   PASS  clocks       19 of 19 items passed, 1238 s
   PASS  power        5 of 5 items passed, 2511 s
   PASS  ir           2 of 2 items passed, 3216 s
   PASS  gatesim      24 of 24 items passed, 3285 s
   PASS  drc          3 of 3 items passed, 4280 s
   PASS  mutants      2 of 2 items passed, 4304 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dfe_lane: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for panaca_dfe_2_0: run once with --record, and commit it
   SIGNOFF FAIL panaca_dfe_2_0 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Both failures are outside the top's layout. The lane's own sign-off
(SIGNOFF PASS, its --record run) was made in another build, so this
build holds no run of the lane on its GDS, and the top's first row of
runs/signoff.csv is written by a --record run, which this was not.

================================ ================ ================
figure                           run 2 (partial)  run 3
================================ ================ ================
setup, SS / TT / FF              0.0 / +88.7 /    0.0 / +89.6 /
                                 +145.1           +145.8
hold, SS / TT / FF               +37.1 / +20.3 /  +37.3 / +20.4 /
                                 +12.4            +12.2
clk_h port skew (limit 90.8 ps)  100.2 ps         met (68.2 ps
                                                  worst port skew)
power                            104.36 mW        104.55 mW
static drop (share 2.2%)         0.78%            0.75%
own cells, cell area             22,832,          23,013,
                                 2,666.6 um2      2,679.8 um2
signal wire                      339,350 um       340,552 um
router violations, drc           0, not run       0, 0
mutants, control mutants         93.3%, 100%      93.3%, 100%
================================ ================ ================

Setup reads 0.0 ps at SS on the borrowing lockup latch. Hold is the same
in both modes, worst at FF on scan stitching (u_corr_engine.s_i[36]/SI).
The lanes count at 10.29 mW in run 2 and 10.31 mW in run 3, and the four
register files at 1.66 mW: 94.1 mW of the 104.55 mW are macros. The drc
deck ran on 151 of the die's 754 windows and leaves 117,431 markers in 15
rules that stock blocks break too, as sign-off states. The two surviving
mutants are in the lane's coefficient log (u_lane7.u_log, coef_log.sv
line 108). The 2.0 function sign-off of the top also caught 28 of 30
(run bench-2-0).

Not checked
-----------

- By the flow's report, clk_q at FF in func keeps 4.7 ps inside the
  lane's window, under the 5 ps asked for, where the checks' lag check
  reads at least 8 ps.
- Flat timing, the ratio report and the other project checks of the 2.0
  layouts were not run here. Each lane is timed by its Liberty view at the
  top, so paths inside the lanes are not seen.
- Power and drop rest on the SRAMs' typical-only views and the stated
  macro and lane powers, so they are estimates.
- The ECO stage found nothing to repair in runs 1 to 3, so its repair and
  incremental routing have not run on this design.
- The drc deck judged 151 of the 754 windows that sign-off drew.

Record run
----------

The top was built again from the committed files in another build
(``make top-gds-2.0``, 1 minute 46 seconds), which gave the same final DEF
(da2bdf54), next to the lane of run lane-2-0-close-1 and its own --record
sign-off. ``signoff run signoff/panaca_dfe_2_0.toml --record -j 8`` then
wrote the top's row of runs/signoff.csv and passed, levels included:

.. code-block:: text

   PASS  levels: build/signoff/dfe_lane_2_0.record1/report.json says PASS
   ir: 0.42914 % (at most 2.2) on VDD, 0.74971 % (at most 2.2) on VSS
   figures: synth_cells=7591 die_area_um2=74463 cell_area_um2=2679.8 power_mw=104.55 period_ns=0.908
   setup_slack_ns=0 hold_slack_ns=0.012163 timed_endpoints=14476 exceptions=10 excepted_endpoints=342
   SIGNOFF PASS panaca_dfe_2_0: 30 passed; not applicable: antenna, rebuilt, faults, record
