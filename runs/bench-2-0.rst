Bench of release 2.0
====================

The 1.2 bench fails at the 2.0 clk_smp period on the unchanged 1.2 RTL
(review finding K1). We reproduced that, wrote the 2.0 bench patch
(eco/r2_0/25-bench.patch, applied after 05-design.patch by ``make
src-2.0``) and ran it at 1.0, 0.95 and 0.908 ns in both simulators, then
the function sign-off of both 2.0 configurations. The RTL is the 1.2 RTL
throughout, and the 1.x benches and their patches are unchanged.

Reproduction
------------

Commit 5a5e619, ``make eco-src-1.2``, then one scratch configuration per
period under build/k1 (a copy of signoff/panaca_dfe_1_2.toml whose design
description is a copy of the 1.2 one with the clk_smp period and target
changed), each run as::

   signoff run build/k1/panaca_dfe_k1_PERIOD.toml -j 6 --only design,bench --out build/signoff/k1-PERIOD

========= ================= ====================================================
clk_smp   bench             failing runs
========= ================= ====================================================
1.0 ns    PASS, 17 of 17    none
0.908 ns  FAIL, 15 of 17    gaps, reset_cfg
0.909 ns  FAIL, 6 of 17     11 of the 12 runs, all but workload
========= ================= ====================================================

.. code-block:: text

   k1-0.908  run/test=gaps: MISMATCH t=57507272 edge 63332: rst_n missed clk_cfg cycles of the mask write, hit 0b0011110111110
   k1-0.908  run/test=reset_cfg: MISMATCH t=8698640 edge 9579: 420 timing hypotheses open, the bench has lost track
   k1-0.909  run/test=registers: MISMATCH t=17420130 edge 19142: lane 0 out I 6680 Q 1128, model I -1512 Q 1128 (row captured at edge 19125)
   k1-0.909  run/test=gaps: MISMATCH t=6735800 edge 7400: cfg_ack of a lane access to 0x8407 29 clk_cfg edges after the request, 1342 after rst_cfg_n rose, past the bound after the reset
   k1-0.909  run/test=skew: MISMATCH t=7555800 edge 8302: read 0x8814 gave 0x00000167, model 0x00000116
   k1-0.909  run/test=corr: no verdict after 10 minutes
   k1-0.909  note: the runs took 600 s in all; over 40 s makes gatesim and mutants slow

Only the workload run passed at 0.909 ns. The items beyond the twelve runs
are the bench's clock, reset and instance checks. The 1.0 ns runs took
23.5 s in all (rtl_simulation_s).

Causes and changes
------------------

Edge times. The scoreboard places clk_smp edge t at period / 2 + t x
period, and the response checks place clk_cfg edges the same way, while
the simulator rounds each half period to 1 ps. At 0.909 ns the two drift
apart by 1 ps an edge. The bench now compares every rising edge of clk_smp
and clk_cfg with the time that it computes and stops the run at the first
edge more than 0.25 ps off::

   MISMATCH t=455 edge 0: clk_smp edge 0 at 0.4550 ns, the scoreboard places it at 0.4545 ns: half of 0.9090 ns is not a whole picosecond

The same check showed that in the project's simulator the step of clk_smp
from X to 0 at time 0 is a falling edge. The scoreboard was stepped once
before the first rising edge, and every edge was then placed one period
late. The 1.2 reset_cfg run at 1.0 ns reports accesses taking effect 13.2
to 54.2 ns after the request there, and 12.2 to 53.2 ns in the signoff
simulator. Edges now count from the first rising edge of clk_smp, in both
simulators and from any start state. The first version of the check
stopped on this at once::

   MISMATCH t=454 edge 0: clk_smp edge 1 at 0.4540 ns, the scoreboard places it at 1.3620 ns: half of 0.9080 ns is not a whole picosecond

Its message blames the half period, which was not the cause here. A
count that is off shows as a whole period, so the two cannot be mixed up.

Mask writes cut by rst_n. The gaps run placed the fall of rst_n in clk_cfg
cycle c of a SAT_MASK write with a phase of 5c + 2 + c mod 4 clk_smp
cycles, which is 5 clk_smp cycles to a clk_cfg cycle. At 0.908 ns that
misses cycles 0, 6 and 11 to 12. The bench now computes the phase from
both periods so that rst_n is first sampled (1 + c mod 4) / 6 of the way
into cycle c, or within one clk_smp period after that. The check that
every one of the 13 cycles was hit is unchanged.

Timing hypotheses in reset_cfg. The scoreboard let an access cut by
rst_cfg_n take place up to 40 ns after the cut, which is 10 clk_q cycles
at 1.0 ns and 11 at 0.908 ns. The grace is now 10 clk_q cycles at any
period, and the earliest effect of an access (one clk_q period after the
edge that samples the request) and the latest (one clk_cfg period before
cfg_ack) follow the periods as well. That alone did not fix the run. In
the first loop, MU_A, PREF and COEF_6 writes cut while the estimators
adapt leave timings that differ only in low accumulator bits, which no
port shows and no row removes. They stayed between 15 and 30 and
multiplied with the next cut to 420, at 0.908 ns in the signoff simulator
and at 1.0 ns in the project's simulator once an added process changed
its random sequence::

   MISMATCH t=19004000 edge 19003: 408 timing hypotheses open, the bench has lost track

After each such cut the lane is now frozen in a quiet stretch, the
touched coefficients (GAIN_I and GAIN_Q after MU_A or PREF, COEF_6 after a
coefficient write) are written back with the value that they read, and
the lane adapts again. That gives every timing the same accumulators. The
cut itself still meets valid rows and adapting estimators, and the run now
fails if more than one timing is left after the first loop.

Bounds from the periods. The response bounds follow the interface notes'
rule (the acknowledge level rises on clk_q edge k after the edge that
takes the request, cfg_ack on the third clk_cfg edge after it), ceil(k
x clk_q / clk_cfg) + 2, with k = 4, 6, 6 and 8 for the top, accumulator,
lane and log classes and k + 1 for a read that waits. The release bound
is the same rule for the acknowledge level falling on clk_q edge 3, one
edge before the first that samples cfg_req low. The edge that takes a
request after rst_cfg_n is floor(10 x clk_q / clk_cfg) + 6, the idle wait
of 8 and the 4 edges after rst_n and 11 after both resets are counts of
clk_cfg edges. The sweeps that put rst_n in every clk_smp cycle of a
transfer cover the transfer's clk_cfg edges at the current clk_smp period.
The watchdog allows each run its clk_smp cycles or its clk_cfg cycles,
whichever last longer, and the throughput goal is 8 samples a clk_smp
cycle.

========================================== ========== ========= ==========
figure                                     1.0 ns     0.95 ns   0.908 ns
========================================== ========== ========= ==========
top access, edges                          6          6         5
accumulator low half, edges                7 or 8     7 or 8    7 or 8
lane access, edges                         7          7         7
log low half, frozen or logging, edges     9 or 10    9 or 9    8 or 9
release, edges                             4          4         4
shortest access, edges                     5          5         5
request taken after rst_cfg_n, edge        14         13        13
reset_smp write sweep, clk_smp cycles      60         64        67
reset_smp log-read sweep, clk_smp cycles   50         48        50
monitor and mask sweeps, clk_smp cycles    56         59        62
throughput goal, GS/s                      8.000      8.421     8.811
========================================== ========== ========= ==========

At 1.0 ns every figure equals the 1.2 bench's, except the log-read sweep,
which grows from 48 to 50 cycles to cover a logging read's 10 edges.
Constants that count the sequencer's own clk_smp cycles stay as they are:
the drain thresholds of 60 and 72 cycles, the wait of 106 cycles after a
pulse, the request delays of 2 to 95 cycles, and the hypothesis window of
400 cycles.

Results
-------

The bench patch of commit 9f052aa. The project's simulator ran it through
make on that commit. The signoff simulator ran it in the function
sign-off (0.908 ns), and at the other periods and seeds as a build of the
same bench sources made and run by hand under build/, before the rebase
onto the 2.0 layout work, which changed no bench file.

============================= ============================ ==================================
period                        project's simulator          signoff simulator
============================= ============================ ==================================
1.0 ns                        12 of 12                     12 of 12, most 243 timings
0.95 ns                       12 of 12                     12 of 12, most 280 timings
0.908 ns                      12 of 12                     12 of 12, most 279 timings
0.908 ns, random starts       36 of 36                     not run
0.908 ns, seeds 2 to 6        60 of 60, most 288 timings   seeds 2 and 3: 24 of 24
============================= ============================ ==================================

The commands were ``make bench-2.0``, ``make bench-2.0-at PERIOD=1.0``,
``make bench-2.0-at PERIOD=0.95`` and ``make bench-random-2.0``. Every
self-check of what a run reached holds at each period, for example:

.. code-block:: text

   0.908 ns gaps:      6 of 13 mask writes to clipping lanes met rst_n before their cfg_ack, 5 loaded after the reset
   0.908 ns reset_smp: 33 of 67 writes met rst_n before their cfg_ack
   0.908 ns corr:      longest cfg_ack of a accumulator low-half access 8 clk_cfg edges, bound 7 or 8
   0.908 ns workload:  FIGURE throughput_gsps 8.811

Failing cases
-------------

- ``make bench-edge-bad-2.0`` runs the workload run at 0.909 ns and passes
  only when the bench stops at the clk_smp edge check with its message.
  It passed (first message above).
- ``make bench-bound-bad-2.0`` runs the log run at 0.908 ns with every log
  read made to wait one clk_q cycle (tests/cases/log_read_wait.patch) and
  passes only when a frozen-log read fails its derived bound. It passed::

     MISMATCH t=6797150 edge 7484: cfg_ack of a log low-half access to 0x8206 after 9 clk_cfg edges, bound 8

Function sign-off
-----------------

``make function-lane-2.0 SIGNOFF_CORES=6`` and then ``make
function-top-2.0 SIGNOFF_CORES=6`` (lock, design, bench, coverage,
mutants), on commit 9f052aa, after the 2.0 constraint patches of the
layout work had joined the tree. The bench runs at 0.908 ns, the period
of the design descriptions.

========================== ===================== =====================
check                      dfe_lane_2_0          panaca_dfe_2_0
========================== ===================== =====================
verdict                    SIGNOFF PARTIAL       SIGNOFF PARTIAL
lock, design               pass                  pass
bench                      17 of 17, 21.0 s      17 of 17, 22.6 s
coverage, lines            100% (293 of 293)     100% (565 of 565)
coverage, branches         100% (109 of 109)     99.6% (248 of 249)
mutants, all (bar 26)      29 of 30              28 of 30
mutants, control (bar 14)  19 of 20              20 of 20, 1 proved
========================== ===================== =====================

PARTIAL is the verdict of every ``--only`` run. The bench times are
rtl_simulation_s, all twelve runs together in the signoff simulator,
against 40 s (23.5 s for the 1.2 bench at 1.0 ns). The branch that the top
does not reach is the scan_mode arm of clk_rst (clk_rst.sv line 112), as in
1.2. The 1.2 sign-offs caught 29 of 30 in the lane and 28 of 30 at the
top, with the same survivors:

- Lane 22 holds row_valid at 1 where it loads prior_valid, and lane 92
  holds term_valid at 1. The 1.2 lane sign-off below leaves the same two
  numbers. Both are neighbour flags of lanes 0 and 7 that the out_valid
  rule already implies, as the record mutants-2 argues (lane 18 and 92
  there).
- Top 4 and 26 drop the reset of lane 7's read_ready and read_pending. The
  1.2 top sign-off below leaves the same two numbers (4 and 25 in the
  record mutants-2). Both clear within the four clk_q edges of rst_q, and a
  stray read only reloads the high-half holding register, whose value the
  interface notes leave open before a low-half read.

No bench change can reach these, because the ports show no difference in
any state that the specification allows. They remain arguments, not
proofs.

An earlier top run with the same bench, before the 2.0 top flow had landed,
failed only design ("1 named files do not exist: flow/top_2_0/top.mk") and
gave the same bench, coverage and mutant results (25.8 s, 28 of 30).

Release 1.2 unchanged
---------------------

The 1.x bench files and patches are untouched, and no 1.x build reads
eco/r2_0. ``make function-lane-1.2 function-top-1.2 SIGNOFF_CORES=6`` ran
once at the end, on commit 9f052aa:

============================= ====================== ======================
check                         dfe_lane_1_2           panaca_dfe_1_2
============================= ====================== ======================
verdict                       SIGNOFF PARTIAL        SIGNOFF PARTIAL
bench                         17 of 17, 18.5 s       17 of 17, 21.5 s
coverage, lines and branches  100%, 100%             100%, 99.6%
mutants, all and control      29 of 30, 19 of 20     28 of 30, 20 of 20
survivors                     22, 92                 4, 26
============================= ====================== ======================

Open
----

- The bench is not locked and has no tb/pending yet. That step and the
  new targets in make check (bench-random-2.0, bench-edge-bad-2.0,
  bench-bound-bad-2.0, function-lane-2.0, function-top-2.0) are left to
  the integration of this work. tools/README.rst has no row yet for the
  2.0 bench step (eco/r2_0/bench.mk).
- The interface notes still give the response figures and sweep lengths
  of 1.0 ns (for example 6 edges for a top access and 56 cycles for the
  monitor sweeps). The rule that the bench applies at other periods, and
  the figures in the table above, are given here only.
- The bounds come from the interface notes' rule and from the bridge RTL
  as read, not from a proof. At 0.908 ns every top access takes exactly
  the 5 edges that are both its bound and the shortest access, so a slip
  of one edge either way fails.
- The request taken after rst_cfg_n uses floor where the other bounds use
  ceil, so that it gives 14 at 1.0 ns with clk_cfg at 5.0 and 4.95 ns.
  The runs reach 17 edges after rst_cfg_n against 13 plus the access's own
  figure.
- The scoreboard's limit of 400 timings is unchanged. The runs reach 279
  (signoff simulator) and 288 (project's simulator, seed 5), both in
  reset_cfg, where the 1.2 bench reached 224 at 1.0 ns and the first
  version of this patch 445, once its added processes changed the random
  sequence. The settle steps remove the one
  source of lasting timings that we found. Another random sequence could
  still find one.
- The clk_cfg start offset stays at 0.8 ns. Its comment says that no
  clk_cfg edge meets a rising clk_smp edge, which holds with clk_cfg at
  5.0 ns at 1.0, 0.95 and 0.908 ns but not in the log run at 4.95 ns, where
  edges meet every 99 ns (from 30.5 ns at 1.0 ns), as in 1.2. A zero-delay
  simulation takes that without a race.
- ``+seed`` seeds only the test process, not the sample generator, so runs
  with other ``+seed`` values repeat the same rows except in the mixed
  run. The seed sweeps above changed the simulator's seed instead.
- Not run: the netlist runs (no 2.0 netlist exists yet), and random start
  states in the signoff simulator (``make bench-random-2.0`` covers them in
  the project's simulator). The late figures of the interface notes are
  never reached, because simulation resolves every synchronizer in one
  cycle.
- The gaps run ends at 82.2 us against its watchdog of 100 us and monitor
  at 100.0 us against 150 us at 0.908 ns, close to the 1.0 ns figures.
