Release run 6
=============

The release run of 1.2 on commit b5f0e00: ``make signoff
SIGNOFF_FLAGS=--release R12_RUN=release-6`` from a fresh clone, with
``build/`` linked to an empty folder, an empty HOME and the Makefile's
defaults (SIGNOFF_CORES=8, four threads for synthesis and layout). It took
89 minutes 18 seconds. It differs from run release-5 by the 1.1 abstract in
the release record, the sign-off record rows of both 1.2 configurations,
the four-state failing case of the mask, and the bench's two new mask
phases with their failing case.

.. code-block:: text

   build/dfe_lane/pnr/5_final.def: OK
   build/panaca_dfe/pnr/5_final.def: OK
   build/r1_1/dfe_lane/pnr/5_final.def: OK
   build/r1_1/dfe_lane/pnr/dfe_lane_1_1.lef: OK
   SIGNOFF PASS dfe_lane_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS panaca_dfe_1_2: 31 passed; not applicable: antenna, rebuilt, faults
   49 passed, 0 failed

Results
-------

- The 1.0 DEFs of both levels and the 1.1 lane DEF and LEF equal the
  release records.
- The ECO started from the checked 1.1 lane (38,206 instances, 20,048
  nets) and routed 89 changed nets (45 new) with the 20,002 others held,
  0 router and antenna violations. The spliced DEF differs from the 1.1
  DEF in those 89 nets alone, and their new wiring lies on M1 to M5 and V1
  to V4 (1,319.9 um, where these nets had 439.0 um). Its changed paths have
  SS setup +190.6 ps and FF hold +18.4 ps at worst over 584 endpoints. The
  1.2 lane DEF equals that of run release-5, and its LEF equals the 1.1 LEF
  byte for byte.
- The rewired lane is EQUIVALENT to the 1.2 synthesized netlist with
  scan_en at 0, and the planted wrong connection is NOT-EQUIVALENT. The
  count_seen proof passes, and its failing case fails.
- dfe_lane_1_2: SIGNOFF PASS with --release. Frozen against the 1.1 DEF
  (base layers, pins, pin order, outline, clock tree, layers M6 and V5),
  goals 0 cells added, removed, resized and moved and 89 nets rerouted (at
  most 89). Setup +21.9 ps at SS, hold +10.2 ps at FF, IR drop 0.42%,
  power 9.41 mW, coverage 100% of lines and branches, mutants 29 of 30 and
  19 of 20 (survivors 22 and 92, lms_est, as in 1.1), record within its
  bounds.
- panaca_dfe_1_2: SIGNOFF PASS with --release, levels included. Setup 0.0
  ps (a lockup latch that borrows), hold +10.3 ps, IR drop 1.13%, power
  95.7 mW with the eight lanes, coverage 100% of lines and 99.6% of
  branches, mutants 28 of 30 and 20 of 20 (survivors 4 and 26, coef_log,
  as in 1.1).
- Project checks on the 1.2 layouts, each with its failing case: the clock
  phase of every tree in all eight lanes after every reset kind, SAT_MASK
  0xF after every reset on the RTL and the final netlists, scan shift and
  the four chains equal to 1.1's (678, 677, 677 and 678 stages), flat hold
  +10.6 ps at FF and +33.5 ps at SS, skew 38.4 ps, insertion 524.3 ps
  (clk_smp) and 500.1 and 523.6 ps (clk_h, clk_q) at SS, crossing
  difference 37.3 ps, skew and insertion 0.4 to 1.8 ps above 1.1's with
  the same sinks, SLVT 11.3%, top setup at flops and SRAMs +71.9 ps, the
  hand-off views against the layouts, and the register-bus arcs without a
  new clock.
- The ratio report of this run is committed as the 1.2 ratio report.

CI
--

After this run, ``.ci/run`` ran from a fresh clone of commit 95ea58f
(the release commit with its documents), with an empty HOME and CI's own
settings (SIGNOFF_CORES=12, eight threads for synthesis, layout and
equivalence): 25 passed, 0 failed, in 2,650 s (44 minutes). CI's previous run,
on commit 9c30f52, before the bench's new mask phases, took 2,574 s.

Not run here
------------

``make check`` did not run beside this run. With the
patches of this commit, the function sign-off of the lane (``make
function-lane-1.2``, 14 minutes, 29 of 30 mutants) and of the top (28 of
30 mutants), ``make bench-1.2``, ``make bench-random-1.2`` and the four
mask failing cases were run on their own and passed.

Sign-off excerpts
-----------------

.. code-block:: text

   signoff 1.6d: dfe_lane_1_2 (block, asap7); logs in build/signoff/dfe_lane_1_2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  frozen       7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  macros       7 of 7 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 58 s
   PASS  electrical   13 of 13 items passed, 59 s
   PASS  slack        36 of 36 items passed, 60 s
   PASS  corners      11 of 11 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 103 s
   PASS  exceptions   3 of 3 items passed, 169 s
   PASS  constrained  19 of 19 items passed, 169 s
   PASS  clocks       22 of 22 items passed, 169 s
   PASS  sdc          22 of 22 items passed, 169 s
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  equiv        6 of 6 items passed, 1067 s
   PASS  routing      6 of 6 items passed, 1094 s
   PASS  bench        17 of 17 items passed, 1138 s
   PASS  coverage     3 of 3 items passed, 1146 s
   PASS  power        5 of 5 items passed, 1392 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 1699 s
   PASS  gatesim      24 of 24 items passed, 1706 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dfe_lane_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff 1.6d: panaca_dfe_1_2 (block, asap7); logs in build/signoff/panaca_dfe_1_2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  frozen       4 of 4 items passed, 49 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  corners      11 of 11 items passed, 98 s
   PASS  crossings    5 of 5 items passed, 152 s
   PASS  clocks       13 of 13 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  sdc          22 of 22 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  grid         7 of 7 items passed, 600 s
   PASS  routing      6 of 6 items passed, 1121 s
   PASS  power        5 of 5 items passed, 1162 s
   PASS  coverage     3 of 3 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1548 s
   PASS  macros       11 of 11 items passed, 1570 s
   PASS  bench        17 of 17 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 1689 s
   PASS  equiv        6 of 6 items passed, 1857 s
   PASS  rtl          7 of 7 items passed, 2156 s
   PASS  mutants      2 of 2 items passed, 2197 s
   PASS  drc          3 of 3 items passed, 2212 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS panaca_dfe_1_2: 31 passed; not applicable: antenna, rebuilt, faults
