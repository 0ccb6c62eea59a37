Release 2.1, run 9
==================

``make signoff SIGNOFF_FLAGS=--release R21_RUN=release-9`` on a fresh clone
of commit e8a71a9, with ``build/`` linked to an empty folder, an empty HOME
and the Makefile's defaults. It is the release run of 2.1: the 1.0, 1.1,
1.2 and 2.0 layouts are rebuilt and checked against their release records,
the 2.0 lane is built from synthesis and signed off, the 2.1 top is laid
out on its views and signed off beside it with the release bars, and the
top's reports and every 2.1 project check run on the 2.1 layout.

- release-1.0-rebuilt to release-2.0-rebuilt: the 1.0 DEFs of both levels,
  the 1.1 lane DEF and LEF, and the 1.2 and 2.0 lane and top DEFs equal
  their checksums in the release records. The 2.0 DEFs (lane 134bee64, top
  da2bdf54) join the record in this release.
- ``SIGNOFF PASS dfe_lane_2_0: 29 passed`` and ``SIGNOFF PASS
  panaca_dfe_2_1: 30 passed`` with --release, the record check comparing
  every figure with runs/signoff.csv (16 and 17 items). Lock reads N/A in
  a clone outside the project's own folder; ``signoff lock`` in the
  project's folder passes (17 locked files equal, the one pending row a
  project row).
- The 2.1 top's diff check, Vt check and its failing case, lag, nb and
  hold-class reports passed.
- Every 2.1 project check and each of its 17 failing cases passed.

.. code-block:: text

   figures: bench_throughput_gsps=8.811 synth_cells=14349 cell_area_um2=2552.4 power_mw=10.308
   period_ns=0.908 setup_slack_ns=0.001365 hold_slack_ns=0.005824
   SIGNOFF PASS dfe_lane_2_0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: bench_throughput_gsps=8.811 synth_cells=7591 die_area_um2=65216 cell_area_um2=2752.6
   power_mw=104.52 period_ns=0.908 setup_slack_ns=0 hold_slack_ns=0.012357
   SIGNOFF PASS panaca_dfe_2_1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   VT CHECK top, all own cells       24546 cells,   212 SLVT (0.9%)
   VT CHECK PASS: no SLVT cell on the 1537 cells of nb_data and nb_valid paths
   LAG SS func clk_h: 22.3 to 100.5 ps, mean 60.9 ps
   LAG SS func clk_q: 26.9 to 106.8 ps, mean 66.8 ps
   46 passed, 0 failed

All 46 steps passed in 96 minutes. The final DEF of the 2.1 top (0706b0e0)
equals that of run top-2-1-close-1, and the hold classes equal that run's
(4,316 cells). The ratio report of this run, committed as the 2.1 ratio
report, equals that of run checks-2-1-2 in every entry.

The release GDS of the 2.1 top has the size of close-1's and differs from
it in 1,188 of its 57,406,054 bytes, the first in the library header's
date record. Which records the other differences lie in was not read. The
release records hold DEFs.
