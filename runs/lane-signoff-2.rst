Lane sign-off, run 2
====================

The whole sign-off of the lane of run lane-route-5, the first with the
top's clock arrival in its constraints. It ended SIGNOFF FAIL with 26
checks passed and three failed. Timing, clocks, equivalence, DRC, LVS,
routing, the bench and the mutants passed, with +9.5 ps of setup and
+5.4 ps of hold.

.. code-block:: text

   FAIL  sdc     fail read/shift: clk_h, clk_q: set a source latency on the clock, not on a pin or port
   FAIL  goals   fail die_area_um2/min: 5335.6 (at least 5341.1)
   FAIL  record  fail cell_area_um2: 2414.8, recorded as 2362.2 (within 47.2)
                 fail setup_slack_ns: 0.009518, recorded as 0.042032 (within 0.02)

Causes and fixes
----------------

- In shift scan_clk was one clock on all three clock pins, so its lag at
  the clk_h and clk_q pins went on the ports. The shift constraints now
  create scan_clk once for each pin (scan_clk, scan_clk_h, scan_clk_q), give
  the lag as the source latency of those clocks and the range as crossing
  uncertainty, as func does. The configuration lists the three as one family
  and gives the two new clocks the limits of scan_clk.
- The floorplan took its width from each synthesis at 54% utilization, and
  the constraints' change moved synthesis by 19 cells, so the die came out
  one site narrower than the specification's outline. The outline is now
  fixed at 51.786 x 103.140 um.
- The recorded figures were those of run lane-signoff-1. The next run
  records its own.
- The lane kept only 5.4 ps of hold at FF alone, under the 6 ps that flat
  timing needs in hand. The tree's hold margin rose to 10 ps and the routed
  repair round now starts under 9 ps.
