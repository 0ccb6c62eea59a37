CI of release 2.0 preparation, run 1
====================================

``.ci/run`` on a fresh clone of commit f062894, with an empty build folder,
an empty HOME and the environment cleared but for PATH:

.. code-block:: text

   env -i PATH="$PATH" HOME=$(mktemp -d) bash .ci/run
   # which runs
   make check SIGNOFF_CORES=12 SYNTH_THREADS=8 PNR_THREADS=8 EQUIV_THREADS=8

It passed 13 of 13 steps in 1,478 s (24.6 minutes), against the 20-minute
aim. For the last 6 minutes (the bench cases and the lane steps) a release
run of ``make signoff`` shared the machine at the lowest priority.

=============================== ========= ==========================================
step                            result    note
=============================== ========= ==========================================
function-lane-2.0               pass      bench 469 s, coverage 509 s, mutants 550 s
function-top-2.0                pass      bench 470 s, coverage 534 s, mutants 685 s
bench-random-2.0                pass      36 of 36 runs
bench-2.0-at-1.0                pass      12 of 12 runs at clk_smp 1.0 ns
bench-edge-bad-2.0              pass      the bench stops at 0.909 ns, as it must
bench-bound-bad-2.0             pass      the bench fails on the slowed log read
lane-place-2.0                  pass      synthesis and placement of the 2.0 lane
lane-check-floorplan-2.0        pass      18 of 18 items
lane-check-floorplan-bad-2.0    pass      fails on the moved scan_en pin
equiv-lane-2.0                  pass      placed lane equal to the 2.0 RTL
equiv-lane-bad-2.0              pass      planted gate swap found unequal
early-lane-2.0                  pass      SIGNOFF PARTIAL, every judged check passed
early-top-2.0                   pass      SIGNOFF PARTIAL, every judged check passed
=============================== ========= ==========================================

The two function sign-offs take about 21 of the 24.6 minutes. Their
checks run side by side, and each spends most of its time building the
bench, whose twelve runs simulate in 25 s. The lock check reads N/A in a
clone outside the project's own folder.

The releases 1.0, 1.1 and 1.2 function sign-offs left CI for ``make
check-frozen``, which the release run makes. At commit 95ea58f, with them,
CI took 2,650 s (44 minutes, run release-6).
