Top sign-off, run 5
===================

The whole sign-off of the top of run top-route-7 on the lane of run
lane-route-12, whose own run lane-signoff-4 passed on the same GDS. It was
run with ``--record`` and ends SIGNOFF PASS: 29 checks passed, and frozen,
antenna, rebuilt, faults and record had nothing to judge. It took 41 minutes
with four jobs.

.. code-block:: text

   figures: synth_cells=7575 die_area_um2=74463 core_area_um2=73874 cell_area_um2=2750.6
            wire_length_um=3.3859e+05 power_mw=86.207 setup_slack_ns=0 hold_slack_ns=0.010296
            timed_endpoints=14424 exceptions=10 excepted_endpoints=342
   SIGNOFF PASS panaca_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================= ========= ========= ========= ========= ========= =========
figure            func SS   func TT   func FF   shift SS  shift TT  shift FF
================= ========= ========= ========= ========= ========= =========
setup (ps)        0.0       +59.3     +150.7    +4134     +4291     +4382
hold (ps)         +32.8     +17.6     +10.3     +32.8     +17.6     +10.3
================= ========= ========= ========= ========= ========= =========

The setup figure of 0.0 at SS is a lockup latch that borrows (run
setup-endpoints-1 shows how); the top's flops and SRAMs are reported apart
by ``make timing-endpoints``. IR drop is 1.13% against 2.5%, power 86.2 mW
on the bench's workload, and the die is the specification's (74,463.0 um2),
which meets the locked goal. The mutant bars are met (93% of all mutants,
100% of the control mutants).
