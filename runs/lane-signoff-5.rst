Lane sign-off, run 5
====================

The whole sign-off of the 1.1 lane of run lane-eco-1 with its 1.1
configuration, run with ``--record`` and eight jobs at commit 8b60e0c's
sources (21 minutes, beside the top's run). It ends SIGNOFF PASS: 29 checks
passed, frozen and goals among them, and antenna, rebuilt, levels, faults
and record had nothing to judge.

.. code-block:: text

   figures: bench_throughput_gsps=8 bench_cycles=4386 synth_cells=14200 die_area_um2=5341.2
            cell_area_um2=2588.9 wire_length_um=91300 power_mw=9.3573 setup_slack_ns=0.021959
            hold_slack_ns=0.0102 timed_endpoints=11112 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dfe_lane_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ================ ================
figure                              lane-signoff-4   lane-signoff-5
=================================== ================ ================
setup, SS                           +24.9 ps         +22.0 ps
hold, FF                            +9.9 ps          +10.2 ps
cell area                           2,431.3 um2      2,588.9 um2
wire length                         81,140 um        91,300 um
timed endpoints                     10,620           11,112
exceptions (excepted endpoints)     4 (8)            2 (0)
power                               8.44 mW          9.36 mW
static IR drop, VDD and VSS         0.39%            0.42%, 0.40%
coverage, lines and branches        \-               100%, 100%
mutants, all and control            \-               29 of 30, 19 of 20
=================================== ================ ================

- The frozen check passes with 221 removed cells and 155 new clock sinks
  under except, and the goals hold the ECO figures of run lane-eco-1.
- The mutant survivors are the 1.0 ones of run mutants-2 (lane 22, the
  prior_valid reset, and 92, term_valid), renumbered by the new draw.
- The rtl check rests 446 of 8,215 compare points (the derivative
  filter's products) on random runs, as in 1.0.
