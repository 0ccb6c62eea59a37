Release run 3
=============

The release run of 1.1 repeated on the commit that holds both fixes of
release-2: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
of commit 7edbc4b, with ``build/`` linked to an empty folder, an empty
HOME and the Makefile's defaults (SIGNOFF_CORES=8, four threads for
synthesis and layout). Bench and mutant runs with four threads went on
beside it for most of the time. It took 75 minutes 5 seconds and every
step passed.

.. code-block:: text

   SIGNOFF PASS dfe_lane_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS panaca_dfe_1_1: 31 passed; not applicable: antenna, rebuilt, faults
   33 passed, 0 failed

Results
-------

- The 1.0 DEFs of both levels equal the release record (lane
  116ef8f5e4a4, top 315a827509bf). The 1.1 lane DEF equals that of run
  lane-eco-1 (e33c8d7702fd).
- The ECO's start check refused a changed copy of the 1.0 lane, and the
  equivalence proof of the imported lane passed and failed on its planted
  fault, as they must.
- dfe_lane_1_1: SIGNOFF PASS with --release in 20.5 minutes, record
  included (setup +22.0 ps, hold +10.2 ps, 14,200 synthesized cells, 9.357
  mW).
- panaca_dfe_1_1: SIGNOFF PASS with --release in 31.1 minutes, levels and
  record included (hold +10.3 ps, 95.004 mW with the eight lanes).
- The 27 project steps on the 1.1 layouts passed, each failing case
  included. The figures equal those of checks-3 and release-2:

========================================== =======================
check                                      result
========================================== =======================
flat hold, FF and SS, both modes           +10.6 ps, +33.5 ps
skew, clk_smp, clk_h, clk_q (SS)           37.8, 33.4, 30.0 ps
insertion at lane flops (SS)               523.6, 498.7, 521.8 ps
crossing difference (SS)                   37.3 ps at most
lag of clk_h and clk_q at the lane pins    within the constraints
                                           at SS, TT and FF
SLVT share, lane                           11.3%
top setup at flops and SRAMs (SS)          +71.9 ps
register-bus arcs, SS, TT and FF           44 pins, no new clock
clock phase, RTL and final netlists        every reset kind, every
                                           tree of all eight lanes
========================================== =======================

Not run here
------------

The bench steps of ``make check`` (the bench from random start states and
the bench's failing cases) are not part of ``make signoff``. They ran in
CI on this commit. The lane's timing views are written one corner per
session, so the FF view carries the FF clock-to-output: the first output
pin's table reads 196 to 308 ps there and 349 to 589 ps in the SS view.

This run is of commit 7edbc4b. The bench changes after it (monitor writes
and reads against rst_n) change the inputs of both function sign-offs, so
release 1.1 is judged by the run of the commit that holds them.
