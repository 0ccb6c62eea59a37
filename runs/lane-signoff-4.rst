Lane sign-off, run 4
====================

The whole sign-off of the lane of run lane-route-12, run with ``--record``.
It ends SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record because the run
wrote runs/signoff.csv).

.. code-block:: text

   figures: bench_throughput_gsps=8 synth_cells=13641 die_area_um2=5341.2 cell_area_um2=2431.3
            wire_length_um=81140 power_mw=8.441 setup_slack_ns=0.024912 hold_slack_ns=0.009865
            timed_endpoints=10620 exceptions=4 excepted_endpoints=8 multicycles=3
   SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane alone keeps +9.9 ps of hold at FF, above the 6 ps that flat timing
needs in hand, and +24.9 ps of setup at SS. Its die is the specification's
outline (5,341.2 um2), which meets the locked goal. The run took 23 minutes
with four jobs.
