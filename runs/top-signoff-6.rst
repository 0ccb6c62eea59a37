Top sign-off, run 6
===================

The whole sign-off of the 1.1 top (the checked copy of run top-route-7
with the 1.1 lane of run lane-eco-1) with its 1.1 configuration, run with
``--record`` and six jobs while the lane's run 5 was still going (37
minutes).

.. code-block:: text

   figures: bench_throughput_gsps=8 bench_cycles=4386 synth_cells=7575 die_area_um2=74463
            cell_area_um2=2750.6 wire_length_um=3.3859e+05 power_mw=20.146 setup_slack_ns=0
            hold_slack_ns=0.010296 timed_endpoints=14472 exceptions=10 excepted_endpoints=342
   FAIL  levels       0 of 1 items passed
           fail dfe_lane: build/signoff/eco_phys_4/report.json says PARTIAL
   SIGNOFF FAIL panaca_dfe_1_1 (not signed off): 29 passed; failed: levels

Every other check passed, frozen and goals among them (no cell added,
removed or resized against the 1.0 netlist), hold +10.3 ps at FF and setup
0.0 at SS as in 1.0, static IR drop 1.13%, coverage 100% of lines and
99.6% of branches, mutants 28 of 30 and 20 of 20.

The levels check took the lane's state from a partial sign-off run left in
build/signoff by an earlier trial on the same GDS, and not from run
lane-signoff-5, which passed. With the trial folders moved out of
build/signoff, ``--only levels`` passed on the same layouts. A clean
checkout has no such folder, and run release-2 judges levels again.
