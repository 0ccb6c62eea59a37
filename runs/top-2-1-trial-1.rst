Top floorplan trial 1 of release 2.1
====================================

The first 2.1 outline: the 2.0 top's netlist, constraints and flow on the
signed-off 2.0 lane views, with edge strips cut to what their port buffers
need, a spine of 56 um and the four register files moved from the spine
center to a row at its east end. Run at commit f813cd4 on the 2.0 builds of
the base folder:

.. code-block:: text

   make top-trial-2.1
   make top-picture-2.1 T21_PICTURE_STAGE=4_groute

``top-trial-2.1`` runs the stages to global route and judges the trial
there: the router's congestion lines, setup at SS and hold at SS and FF in
both modes from the trial reports, and the least nb_data arrival and the
divided clocks' lag at every lane pin on the trial's own clock tree and
global routes. The picture is the global-routed database.

.. image:: top-2-1-trial-1.png
   :width: 400

Outline
-------

================ ============ ============ =================================
figure           2.0          trial 1      note
================ ============ ============ =================================
west strip       10.368 um    2.304 um     margin, one row, halo, lane grid
east strip       10.0 um      2.286 um     the remainder on the 0.54 grid
south strip      10.26 um     2.16 um      margin, two rows, halo
north strip      10.26 um     2.16 um      as the south strip
spine            60.48 um     56.16 um     56 um on the 0.54 grid
die              259.2 x      243.0 x      \-
                 287.28 um    266.76 um
die area         74,463 um2   64,823 um2   goal at most 66,000 um2
================ ============ ============ =================================

Results
-------

.. code-block:: text

   Total          5613600        567016           10.10%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (171.0, 120.8) (173.3, 123.1) um: 122% of what detailed routing can fill;
     0.3% of the die is above 100%.
   NB FF func: least nb_data arrival 34.2 ps after the lane's mean clk_smp arrival, at u_lane7/nb_data[33]
   LAG FF func clk_q: 12.2 to 63.0 ps, mean 36.9 ps

- Global route ends without overflow. The tightest window lies at the pin
  edge of the westmost register file (x = 171.1 um), which faces the whole
  correlation engine, at 122%. This fails the trial's rule of no spine
  gcell above 100%.
- Placed setup at SS (ideal clocks) is +27.9 ps on out_data[27], the ADC
  capture +47.8 ps. Setup on global routes reads 0.0 ps, the lockup latch
  that borrows, as in 2.0.
- Hold on global routes: SS +35.2 ps in both modes, FF +11.9 ps (func) and
  +11.5 ps (shift).
- The least nb_data arrival is 66.1, 47.4 and 34.2 ps at SS, TT and FF,
  against the lanes' 40, 28 and 20 ps.
- The lag of clk_h and clk_q stays inside every window of the lane's
  constraints with at least 9.4 ps to spare (SS, func, clk_q).

The scan stitching had to change for this floorplan. With the engine at
the east end, the east segment of lane 0's share had clk_cfg registers of
cfg_bridge and no clk_q register to follow them, which the stitching
refuses. Such a segment now takes the nearest clk_q register, other than a
synchronizer's first stage, from a segment that keeps others.

Next: the engine's cells were packed at placement density 0.6 against the
file's pin edge, so trial 2 spreads them.
