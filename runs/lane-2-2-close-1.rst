Lane 2.2 closure, run 1
=======================

The 2.2 lane laid out anew from the 2.2 sources (the 2.0 stack with the
RTL patch of eco/r2_2, whose estimators now take two error sets per clk_h
update) at the 2.0 clocks, with the 2.0 lane scripts, outline, pin places
and settings unchanged, then two full sign-off runs with --record, the
first before the 2.2 model and bench patches were in the tree and the
second after (commit 2072daa):

.. code-block:: text

   make lane-views-2.2 lane-picture-final-2.2
   signoff run signoff/dfe_lane_2_2.toml -j 6 --record --out build/signoff/dfe_lane_2_2.record1
   signoff run signoff/dfe_lane_2_2.toml -j 6 --record --out build/signoff/dfe_lane_2_2.record2

The same make on the 2.0 sources first rebuilt the 2.0 lane DEF byte for
byte (the sum in the 2.0 release record), so the 2.2 targets add nothing
of their own to the flow. The whole flow took 2 minutes 57 seconds at 4
threads, and each sign-off run 40 and 50 minutes at -j 6 on a shared machine.
The model and bench patches change neither the lane RTL nor its
synthesis, so both runs judged the same layout.

.. image:: lane-2-2-close-1.png
   :width: 300

Synthesis and placement
-----------------------

The second error set doubles the estimator's products (12 against 6 in
lms_est), so synthesis gave 16,793 cells against 14,350
(area 3,094 against 2,767 um2) and met the 0.908 ns estimate with 1 ps to
spare. The latest path is unchanged, from u_lms.coef into the skew
multiplier.

In the same outline the placed utilization rose from 58% to 65%, and
global placement ended at an overflow of 0.099 with setup at +29.9 ps. The
minimum feasible density came to 0.617 against the target of 0.62, so
placement density is now the next limit of this outline.

Stages
------

Slack from the flow's own reports, worst of both modes, in ps. The flow
times setup at SS and hold at FF in one session.

=========== ======= ======= ============ ======= ============
stage       setup   hold    utilization  cells   SLVT share
=========== ======= ======= ============ ======= ============
2_place     +29.9   -75.1   65%          17,966  17.3%
3_cts       +0.1    -4.3    68%          19,704  14.7%
4_groute    +0.1    -6.1    68%          20,158  14.4%
5_final     +0.9    -2.9    69%          20,555  14.1%
=========== ======= ======= ============ ======= ============

Global routing ended with no overflow. Its tightest window is 104% of what
detailed routing can fill, at (49.0, 74.1) to (51.8, 76.4) um on the spine
edge, with 0.1% of the die over 100%. Detailed routing left 0 router and
0 antenna violations.

The routed repair round found 120 endpoints under the 9 ps hold margin
and left 73 (RSZ-0064). Every one is nb_data or nb_valid into the
estimator capture (u_lms.cap_lower_*, cap_valid), as in 2.0. On
cap_lower_q[4] the flow reads +11.9 ps of setup at SS and -2.9 ps of hold
at FF in shift, and the smallest delay cell costs more setup than that.
Sign-off reads these paths about 7 ps better at FF, because it refers
the nb_data input delay to a mean clk_smp arrival of 143.1 ps where the
flow has 133.4 ps.

Sign-off
--------

The first run failed only where the bench runs. The tree then held the
2.0 reference model and bench, which predict the single-set estimator,
so the lane outputs differed from the model by a few LSB once the
coefficients had moved, and power and IR drop, which take their activity
from the workload run, could not run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 1828 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
           MISMATCH t=2554204 edge 2812: lane 1 out I 2132 Q 2008, model I 2136 Q 2008
   FAIL  bench        6 of 17 items passed, 2244 s
   SIGNOFF FAIL dfe_lane_2_2 (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir

With the 2.2 model and bench the second run passed every check and wrote
the 16 figures of runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1337 s
   PASS  ir           2 of 2 items passed, 2793 s
   PASS  drc          3 of 3 items passed, 2816 s
   PASS  gatesim      24 of 24 items passed, 2871 s
   PASS  mutants      2 of 2 items passed, 2960 s
   figures: bench_throughput_gsps=8.811 bench_cycles=4811 synth_cells=16792 cell_area_um2=2930.1
   wire_length_um=98564 power_mw=11.182 period_ns=0.908 setup_slack_ns=0.001002 hold_slack_ns=0.004109
   SIGNOFF PASS dfe_lane_2_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop is 0.43% on VDD and 0.47% on VSS against the lane's share
of 0.8%. Power and IR drop rest on the SRAM's typical-only model and are
estimates.

================= ========= ========= ========= ========= =========
mode, corner      setup SS  hold SS   setup FF  hold FF   hold TT
================= ========= ========= ========= ========= =========
func              +1.0      +30.9     +108.5    +6.9      +13.9
shift             +4,473.5  +27.6     +4,579.9  +4.1      +10.5
================= ========= ========= ========= ========= =========

Slack in ps. TNS is 0 in every mode and corner. Setup at SS and hold at
FF both end on nb_valid into u_lms.cap_valid, whose cone now also takes
the valid terms of the older set. Clock skew is 25.3 ps,
port skew 3.1 ps and clock slew 27.0 ps at TT.

Before and after
----------------

=========================== ================== ==================
figure                      2.0 (release-9)    2.2, this run
=========================== ================== ==================
synthesized cells           14,349             16,792
placed cells                17,628             20,555
hold buffers                2,133              2,392
cell area (um2)             2,552.4            2,930.1
utilization                 62%                69%
SLVT share                  13.7%              14.1%
wire length (um)            86,196             98,564
setup, sign-off SS          +1.4 ps            +1.0 ps
hold, sign-off FF           +5.8 ps            +4.1 ps
DRC, router violations      0, 0               0, 0
power (TT, workload)        10.31 mW           11.18 mW
IR drop                     0.387%             0.47%
=========================== ================== ==================

What this does not show
-----------------------

- The hold margin on the estimator capture is 1.7 ps less than in 2.0.
  Hold inside a block read 4 to 6 ps worse in flat timing than alone in
  1.x, so only the flat check of the 2.2 layouts shows whether the lane
  keeps it at the top.
- Of the 2.2 check set, lane-check-floorplan-2.2 (0 of 18 items fail),
  its failing case, equiv-lane-2.2 (equivalent), equiv-lane-bad-2.2 (not
  equivalent, as it must be) and early-lane-2.2 (5 passed) were run on
  this layout. The function sign-offs and bench targets of 2.2 were not
  run here.
