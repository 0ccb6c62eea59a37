Release run 4
=============

The release run of 1.1 on commit 748b6cc, which adds the monitor's bench
phases against rst_n to commit 7edbc4b of run release-3: one ``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone, with ``build/``
linked to an empty folder, an empty HOME and the Makefile's defaults
(SIGNOFF_CORES=8, four threads for synthesis and layout). It took 72
minutes 45 seconds. A ``make check SIGNOFF_CORES=4`` ran beside it in a
second fresh clone of the same commit and took 61 minutes 49 seconds.

.. code-block:: text

   SIGNOFF PASS dfe_lane_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS panaca_dfe_1_1: 31 passed; not applicable: antenna, rebuilt, faults
   33 passed, 0 failed                                  (make signoff)
   16 passed, 0 failed                                  (make check)

Results
-------

- The 1.0 DEFs of both levels equal the release record (lane
  116ef8f5e4a4, top 315a827509bf), and the 1.1 lane DEF equals that of
  run lane-eco-1 (e33c8d7702fd).
- dfe_lane_1_1: SIGNOFF PASS with --release. Bench 12 of 12 runs, 15.1 s
  of simulation, coverage 100% of lines and branches, mutants 29 of 30 and
  19 of 20 (survivors 22 and 92, lms_est, as in 1.0). Setup +22.0 ps at
  SS, hold +10.2 ps at FF, IR drop 0.42%, DRC and LVS clean, ECO figures
  1,626 added, 221 removed, 0 resized, 0 moved, 2,578 nets rerouted.
- panaca_dfe_1_1: SIGNOFF PASS with --release. Coverage 100% of lines and
  99.6% of branches (the scan_mode branch of clk_rst, as in 1.0), mutants
  28 of 30 and 20 of 20. Setup 0.0 ps (a lockup latch that borrows), hold
  +10.3 ps, IR drop 1.13%, power 95.0 mW with the eight lanes.
- The 27 project steps on the 1.1 layouts passed with the same figures as
  release-3: flat hold +10.6 ps at FF and +33.5 ps at SS, skew 37.8 ps,
  insertion 523.6, 498.7 and 521.8 ps, crossing difference 37.3 ps, SLVT
  11.3%, top setup at flops and SRAMs +71.9 ps, the register-bus arcs
  without a new clock, and the clock phase of every tree in all eight
  lanes after every reset kind.
- ``make check``: the function sign-off of both levels in 1.0 and 1.1, the
  bench from random start states, the failing cases of the response-time
  bound, of the monitor's flag clear and of its flags across rst_n, lane
  synthesis and placement with its checks, the equivalence of the placed
  lane and the early sign-off of both levels all passed.

Not run here
------------

The extra mutant draws (seeds 2 and 3) are not part of either target.
They ran on the same patches before this run, with the survivors listed
in the release notes.
