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

Not run here
------------

``make check`` did not run beside this run. CI ran it on commit 9c30f52,
before the bench's new mask phases, and passed in 2,574 s. With the
patches of this commit, the function sign-off of the lane (``make
function-lane-1.2``, 14 minutes, 29 of 30 mutants) and of the top (28 of
30 mutants), ``make bench-1.2``, ``make bench-random-1.2`` and the four
mask failing cases were run on their own and passed.
