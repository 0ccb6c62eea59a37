Top placement, run 1
====================

The first placement of panaca_dfe, on the synthesized top netlist without
scan flops and on the abstract of the lane's first floorplan. The lane has
no timing view yet, so every path into or out of a lane is unjudged here.

.. image:: top-place-1.png
   :width: 400

The exchange registers are drawn in green, the capture registers in yellow
and the output registers in teal.

Floorplan
---------

The floorplan script derives the die from the lane abstract. The lane is
49.518 x 98.820 um. With lane origins on a 0.576 um grid the channels come
out at 10.386 um and the spine at 45.360 um, which gives a die of
250.020 x 263.520 um. The abstract leaves 34% of M6 over each lane to the
top. The four SRAMs sit at the spine center with their pins toward the
middle.

Guidance
--------

Placed without guidance, each exchange register settled at the median of
its seven lane pins, one column away from the middle of the span that it
serves, so that its longer hop grew by about half a column. At seven taps
every source lane reaches all four columns, and the middle of each span is
the die center. We fence the 192 exchange registers into two bands along
the lane pin edges of the spine at the center, 20 um wide, sized for 40%
density.

The capture and output registers drifted into the channels, up to 60 um from
the spine and its column clock taps, and the correlation engine spread into
the center channels. Soft blockages now keep logic out of the channels, and
the port registers of lanes c and 7-c are fenced into column c's spine
segment. With both kinds in both bands, the output registers of the south
lanes sat on the south side, and the output path crossed the whole spine.
Capture registers now go into the south band and output registers into the
north band, so that each port path, which has about half a cycle, stays on
the short side, and the full-cycle hop to the lane crosses the spine.

========================================= =========== =========== ==============
figure                                    no guidance both bands  capture south,
                                                                  output north
========================================= =========== =========== ==============
exchange registers over 35 um from center 145 of 192  0           0
cells in the channels                     1,582       222         213
func setup WNS at SS                      +132.1 ps   +96.6 ps    +116.6 ps
func hold WNS at SS                       +5.1 ps     +14.4 ps    +15.9 ps
========================================= =========== =========== ==============

The 16 ps of setup that the fences cost are on the output ports, whose
registers no longer sit under the north lanes. Of the 313 cells that still
lie beside the lanes, 277 are repair and port buffers on the long bus wires.
The first timing-driven placement also swapped flops to RVT, so repairs at
placement use LVT only.

Timing
------

Slow corner, ideal clocks, derates and uncertainty of each mode's
constraints, parasitics from placement:

.. code-block:: text

   launch     capture      setup (ps)    hold (ps)
   clk_cfg    clk_q             1404.2            -
   clk_q      clk_q              817.7         15.9
   clk_q      clk_smp            415.3        100.4
   clk_smp    clk_h              671.6         74.0
   clk_smp    clk_q              469.5         35.3
   clk_smp    clk_smp            116.6         31.3
   scan_clk   scan_clk          6346.6         15.9

The worst clk_smp path runs from an out_stage register over the north lane
row to out_data[65], 353 ps of the 470 ps that the output budget leaves.
The worst ADC input reaches its capture register with 259 ps to spare. The
global placement ended at an overflow of 0.096, with 9,465 cells of the
top's own on 1,290 um2.

Not checked
-----------

- Paths into and out of the lanes. 416 register inputs fed by lane pins and
  the 16 scan outputs stay unconstrained until the lane has a timing view.
- The fast corner, the clock tree and routing.
- Scan flops and chains, which the netlist does not have yet.
- The tap rule and the constraints on the placed design, which the early
  sign-off run judges.
