Top placement, run 2
====================

The second placement of panaca_dfe, on the same floorplan as run 1, now
with the lane's slow timing view. The view comes from the placed lane with
ideal clocks, so the lane's own clock insertion is not in it.

.. image:: top-place-2.png
   :width: 400

Lane paths
----------

With the view loaded, the 416 register inputs fed by lane pins and the 16
scan outputs are timed, and no endpoint is left unconstrained in either
mode. Every hop between a lane and the top meets with a wide margin at
placement:

============================================ =============== ==============
path                                         setup slack     hold slack
============================================ =============== ==============
lane xo_data to exchange register            +609 ps
exchange register to lane xi_data            +570 ps         +82 ps
capture register to lane smp_i and smp_q     +540 ps
out_stage register to lane nb_data (clk_h)   +288 ps
============================================ =============== ==============

The lane pins now carry load and limits, so the timing-driven placement
buffered the long spine and bus wires, and the top grew from 9,529 to
15,685 cells. We compared that against the two other ways of running it:

========================== ================ ================== ==================
figure                     timing-driven    not timing-driven  timing-driven,
                           (kept)                              netlist untouched
========================== ================ ================== ==================
cells of the top's own     15,685           12,825             12,962
cell area                  1,808 um2        1,544 um2          1,556 um2
func setup WNS at SS       +116.2 ps        +97.1 ps           +47.4 ps
func hold WNS at SS        +8.3 ps          +15.4 ps           +8.2 ps
========================== ================ ================== ==================

We keep the timing-driven placement with its buffering, which gives the
most slack to the clock tree. Either other way leaves about 4,500 repair
buffers on long wires, so the extra 2,900 cells are the price of 19 to
69 ps, and they can be recovered once the clock tree is in.

Timing
------

Slow corner, ideal clocks, derates and uncertainty of each mode's
constraints, parasitics from placement:

.. code-block:: text

   launch     capture      setup (ps)    hold (ps)
   clk_cfg    clk_q             1393.8            -
   clk_h      clk_h             1782.3         60.9
   clk_q      clk_h             1063.6        212.4
   clk_q      clk_q              453.7          8.3
   clk_q      clk_smp            452.2        108.8
   clk_smp    clk_h              287.6         42.7
   clk_smp    clk_q              433.5         35.5
   clk_smp    clk_smp            116.2         20.4
   scan_clk   scan_clk          6123.4          8.3

The worst setup path is still the output port, from an out_stage register
to out_data[179]. The least hold slack is the correlation engine's write
data into its SRAMs, at 8 ps with ideal clocks. The global placement ended
at an overflow of 0.095.

Not checked
-----------

- The fast corner, the clock tree and routing. The hold margin into the
  SRAMs needs the tree, since their clock pins hang on the register tree.
- Scan flops and chains.
- The early sign-off run on this placement stopped in its constraint checks,
  since the configuration names a typical lane view that does not exist.
  Its tap check passed, with all 15,685 cells on a row that has a tap.
