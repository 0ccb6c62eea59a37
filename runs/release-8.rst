Release 2.0, run 8
==================

``make signoff SIGNOFF_FLAGS=--release R20_RUN=release-8`` on a fresh clone
of commit 55955ff, with ``build/`` linked to an empty folder, an empty HOME
and the Makefile's defaults. It is the release run of 2.0: the 1.0, 1.1
and 1.2 layouts are rebuilt and checked against their release records,
both 2.0 levels are built from synthesis and signed off with the release
bars, and every project check runs on the 2.0 layouts.

- release-1.0-rebuilt, release-1.1-rebuilt and release-1.2-rebuilt: the
  1.0 DEFs of both levels, the 1.1 lane DEF and LEF and the 1.2 lane and
  top DEFs equal their checksums in the release records.
- ``SIGNOFF PASS dfe_lane_2_0: 29 passed`` and ``SIGNOFF PASS
  panaca_dfe_2_0: 30 passed`` with --release, the record check comparing
  every figure with runs/signoff.csv (16 and 17 items). Lock reads N/A in
  a clone outside the project's own folder. ``signoff lock`` in the
  project's folder passes (16 locked files equal, no pending row).
- The top's Vt check and its failing case passed.
- Every 2.0 project check and each of its 16 failing cases passed.

.. code-block:: text

   figures: bench_throughput_gsps=8.811 synth_cells=14349 cell_area_um2=2552.4 power_mw=10.308
   period_ns=0.908 setup_slack_ns=0.001365 hold_slack_ns=0.005824
   SIGNOFF PASS dfe_lane_2_0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: bench_throughput_gsps=8.811 synth_cells=7591 cell_area_um2=2679.8 power_mw=104.55
   period_ns=0.908 setup_slack_ns=0 hold_slack_ns=0.012163
   SIGNOFF PASS panaca_dfe_2_0: 30 passed; not applicable: lock, antenna, rebuilt, faults
   39 passed, 0 failed

All 39 steps passed in 86 minutes. The final DEFs of the 2.0 lane
(134bee64) and top (da2bdf54) equal those of runs lane-2-0-close-1 and
top-2-0-close-3, and the ratio report of this run, committed as the 2.0
ratio report, equals that of run checks-2-0-2 in every entry.
