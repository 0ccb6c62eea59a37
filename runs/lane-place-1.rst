Lane placement, run 1
=====================

The first placement of dfe_lane, on the synthesized lane netlist with
DERIV_TAPS at 7. The run went through the floorplan, the scan swap, the
first global placement, chain stitching and the timing-driven placement
with its repairs, and ends legalized in 2_place.

.. image:: lane-place-1.png
   :width: 300

The M1 and M2 rails are left out of the picture. The SRAM sits in the
south-east corner, the light blue lines are the M6 supply straps and the
dark bands between them are the M6 tracks kept for the top.

Floorplan
---------

Synthesis gives 12,239 cells on 1,758.9 um2 besides the SRAM. Counted with
each register at the area of its scan twin, the cells take 1,939.8 um2, and
with the SRAM's 702.2 um2 the core at 54% comes to 4,893 um2. With the
height rounded to pairs of rows and the width to sites, the outline is
49.518 x 98.820 um (366 rows of 917 sites), and the start utilization is
54.0%.

- The SRAM is placed at R0, flush with the east and south edges, with its
  pins on its west side. The rows stop 3 um short of it to the west and
  north.
- 185 tap cells and 732 end caps keep every row within 12.5 um of a tap.
- The 374 signal pins alternate between M3 and M5 on the north edge. West
  of the clocks lie resets, strap, sample and exchange (199 pins), east of
  them neighbors, result, register bus and scan (172).
- The M6 straps stand 10.8 um apart. Nine bands of 58 tracks between them
  cover 522 of the 1,544 M6 tracks (33.8%).

Scan
----

All 2,286 registers became SDFH after the floorplan. After the first
global placement the chains were stitched in order of clock tree and then
along the rows, four lockup latches where they change tree:

===== ========= ======================================
chain registers clock trees in order
===== ========= ======================================
0     571       clk_h, gated clk_h (lms_est), clk_q
1     572       clk_q, gated clk_q (coef_log), clk_smp
2     571       clk_smp
3     572       clk_smp
===== ========= ======================================

scan_en reaches the registers through a buffer tree that the repairs built,
and its port now drives one buffer.

Timing
------

Slow corner, ideal clocks, both modes in one session with the derates and
uncertainty of their constraints, parasitics from placement. SRAM paths
rest on its typical view with the 10% derate of the constraints, so their
figures are estimates.

.. code-block:: text

   mode   group      setup (ps)   hold (ps)
   func   clk_smp        +96.5      -10.3
   func   clk_h          -55.7       -2.2
   func   clk_q         +254.9      -12.3
   shift  scan_clk     +4533.7      -12.3

Every group is within 5% of its period. The worst clk_smp path runs from
u_lms.coef[104] through the gain multiplier of dp_iq to
u_iq.gain_high[20] (845 ps of 941 ps). The hold misses are port inputs
with a minimum delay of 0 (scan_in into SI, xi_data into the exchange
capture) under ideal clocks, and are left to the clock tree stage.

The clk_h group misses on seven endpoints, all in lms_est:

.. code-block:: text

   Startpoint: nb_data[14] (input port clocked by clk_smp)
   Endpoint: u_lms.cap_slope_q[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_h)
                           600.00 1600.00 ^ input external delay
        ...        1972.72   data arrival time
                  -60.00 1940.00   clock uncertainty
                           -55.67   slack (VIOLATED)

The cause is in the RTL. lms_est forms the neighbor slope (upper minus
lower neighbor, with the lane 0 and lane 7 select on the lower one)
straight from the nb_data pins into its stage 1 capture register. The
top's hop takes 600 ps of the clk_smp cycle that this crossing has, and a
15-bit subtract does not fit in what is left. Capturing the two neighbor
terms as they arrive and subtracting in stage 2, ahead of the product,
removes the path without changing the loop count. Placement repair did
not close it, and the settings stay as they are.

Before and after
----------------

=========================== ============== ===============
figure                      synthesis      placement
=========================== ============== ===============
cells                       12,239         12,768
cell area (um2)             1,758.9        1,994.5
clk_h setup WNS (ps)        -138.6         -55.7
TNS (ps)                    -6,739.6       -156.8
SLVT share                  \-             13.0%
=========================== ============== ===============

The synthesis figures are by fanout wires before any repair. The placed
area includes the scan twins, four lockup latches, four scan output
buffers and the repair buffers, and leaves out the SRAM and taps. The
global placement ended at an overflow of 0.100.

Checks
------

- check_floorplan passes all 18 items on this run, and fails on pin sides
  alone for the same lane with scan_en moved to the south edge.
- The stage's own checks pass: no unconstrained endpoint or unclocked
  register in either mode, the SRAM legal and fixed, both supply grids
  connected.
- The early sign-off run on 2_place.def passes lock, placement (taps),
  exceptions, constrained and sdc.

Not checked
-----------

- The clock tree, hold repair, routing, DRC, IR drop and the fast corner
  beyond the timing view.
- Equivalence of the stitched netlist with the RTL.
- The timing views dfe_lane.ss.lib and dfe_lane.ff.lib, written from this
  placement with ideal clocks, are estimates until the routed lane has its
  own.
