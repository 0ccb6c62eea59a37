Sign-off run 2.2-1
==================

``make signoff SIGNOFF_FLAGS=--record`` of release 2.2 from a fresh clone
of commit dd96615, with an empty HOME and ``build/`` linked to an empty
folder, 8 sign-off cores and the pinned layout threads, on a machine
shared with CI and other benches.

.. code-block:: text

   git clone /work/main rel22 && cd rel22 && ln -s EMPTY build
   make signoff SIGNOFF_FLAGS=--record

The lane was synthesized, laid out and signed off first:

.. code-block:: text

   SIGNOFF PASS dfe_lane_2_2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   === signoff-lane-2.2 passed

The next step stopped at once:

.. code-block:: text

   === signoff-top-2.2
   make[1]: *** No rule to make target 'build/r2_0/dfe_lane/pnr/dfe_lane_2_0.lef', needed by 'build/r2_0/panaca_dfe/pnr/1_floorplan.sum'.  Stop.
   === signoff-top-2.2 FAILED

The 2.2 top's frozen pin table reads the final 2.0 top, which is built on
the 2.0 lane's views, and nothing in the 2.2 list built those. In the 2.1
list the 2.0 lane's sign-off had built them first, and the builds of the
earlier 2.2 runs held them from work on 2.0 and 2.1. The hold-class report, which
reads the final 2.1 top, failed on the same gap, and the run was stopped
in the lane pin check, which had started to build the 2.0 lane itself.
Commit 397cf99 adds the step references-2.2, which builds the 2.0 lane
and top and the 2.1 top in that order, ahead of the top's sign-off. In the
same clone and build, with that commit pulled, we then ran
``references-2.2`` and ``signoff-top-2.2`` with --record, and beside the
sign-off every later step of the list but the two endpoint steps, which
read the sign-off's database, and after it those two.

Result
------

The top's sign-off passed every check, levels included, since the lane's
passing run stood in the same build:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=7598 die_area_um2=65216 cell_area_um2=2710.4 power_mw=111.31 period_ns=0.908
   setup_slack_ns=0 hold_slack_ns=0.012391 timed_endpoints=14484 exceptions=10 excepted_endpoints=350
   SIGNOFF PASS panaca_dfe_2_2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its 17 figures, like the lane's 16, came out as in runs/signoff.csv, so
the file did not change. The sign-off took 60 minutes at 8 cores.

The other 43 steps passed in 22 minutes of make time at 4 jobs:

.. code-block:: text

   === top-hold-classes-2.2 passed in 10 s
   === lef-2.2 passed in 10 s
   === regbus-arcs-2.2 passed in 13 s
   === bench-faults-2.2 passed in 17 s
   === bench-faults-bad-2.0 passed in 27 s
   === phase-2.2 passed in 591 s
   === floorplan-bad-2.2 passed in 175 s
   43 passed, 0 failed

The two endpoint steps then read the sign-off's database:

.. code-block:: text

   PASS panaca_dfe func SS setup at flops and SRAMs: 31.6 ps at u_adc_capture.smp_valid[4]$_SDFF_PP0_/D from adc_valid, clk_smp to clk_smp
   === timing-endpoints-2.2 passed in 212 s
   FAIL panaca_dfe func SS setup at flops and SRAMs: -241.2 ps at u_adc_capture.smp_valid[4]$_SDFF_PP0_/D from adc_valid, clk_smp to clk_smp
   the check failed on its bad input, as it must
   === timing-endpoints-bad-2.2 passed in 45 s

So every one of the 45 steps after the two sign-offs passed, each
failing case failing on its fault.

The layouts came out byte for byte as in the runs that recorded them and
as released:

============================ ========== ==============================
final DEF                    sha256     as in
============================ ========== ==============================
2.2 lane                     0f5a1563   lane-2-2-close-1
2.2 top                      131eb28e   top-2-2-close-1
2.0 lane, 2.0 top            134bee64,  the 2.0 release record
                             da2bdf54
2.1 top                      0706b0e0   release-9
============================ ========== ==============================

The lane's --record run wrote the 16 figures of lane-2-2-close-1 again,
unchanged. The LMS loop check read 23 or 24 cycles in every bench run,
against 24.

What this run does not show
---------------------------

- It is not one unbroken ``make signoff``: the top's sign-off and the
  steps after it ran in the same build after the fix, as described.
- Lock reads N/A in a clone outside the project's folder. ``signoff
  lock`` passes in the project's folder.
- No --release run was made of 2.2.
