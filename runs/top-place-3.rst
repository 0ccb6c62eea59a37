Top placement, run 3
====================

The third placement of panaca_dfe, now on the complete RTL with DERIV_TAPS
at 11, scan flops and chains, and the routed lane's abstract and views.
Synthesis was run again and gave the same top netlist as before: 7,587
cells, 2,093 registers and 2,258 um2, with 108 ps to spare by the layout
estimate. Both modes were timed at SS with ideal clocks.

.. image:: top-place-3.png
   :width: 400

The exchange registers are drawn in green, the capture registers in yellow
and the output registers in teal. The four register files sit at the spine
center.

Floorplan
---------

Each lane now exchanges with all seven others (168 xi_data pins), and the
routed lane is 51.786 x 103.140 um. With lane origins on the 0.576 um grid
the channels come out at 10.422 um. We raised the spine from 45.36 to
60.48 um, because the detailed router could not close the center at 45 um
(see the record of the first top route). The die is now
259.200 x 287.280 um.

Two additions guide placement at the spine center:

- The clock root multiplexers, the divider counter with its two clock gates
  and buffers, and the correlation engine's clock gate are fenced into an
  8 x 3.2 um box at the center. Left free they followed the sequencer a
  column to the west.
- Seven hard blockages of 3 x 3.2 um keep sites free for the trunk, branch
  and tap buffers of the clock tree. Without them a tap in the gap between
  two register files was legalized 26 um away from its column. A site that
  would cover an end cap beside a register file moves toward the center.

Scan
----

The 2,091 top registers became SDFH after the floorplan. The two divider
counter registers stay plain, since they hold in shift. After the first
global placement the registers are split by place into sixteen segments of
130 or 131: four equal columns from west to east, the south and north halves
of each for its two lanes, and the west and east halves of each lane's share
for its two chains. Within a segment the registers are grouped by clock tree
and ordered by nearest neighbor from the lane's scan_out pin. Chain j leaves
lane j/2 through a DLLx1 lockup latch beside the lane pin, clocked by the
lane clock of that lane chain's last register, and every change of clock
tree inside a segment gets another one. A synchronizer's first stage is
never last in a segment.

.. code-block:: text

   SCAN: 2091 top registers in 16 segments, 49 lockup latches
   panaca_dfe chain 0: 1415 stages (130 own), 8 lockup latches, 1 net inversion
   panaca_dfe chain 15: 1416 stages (131 own), 3 lockup latches, 0 net inversion
   scan chains of panaca_dfe: 16 traced, lengths 1415 to 1416
   SCAN PASS

The latch counts of the scan check include the lanes' own. scan_en reaches
the 2,091 scan flops, the correlation gate and the eight lanes through a
buffer tree that the placement repairs built: 228 nets, at most 29 loads a
net and 10 levels.

Timing
------

Slow corner, ideal clocks, derates and uncertainty of each mode's
constraints, wires estimated from placement:

.. code-block:: text

   launch     capture      setup (ps)    hold (ps)
   clk_cfg    clk_cfg          2100.7         39.2
   clk_cfg    clk_h             336.4        539.9
   clk_cfg    clk_q            1436.1            -
   clk_h      clk_h             327.0         41.6
   clk_h      clk_q            1311.2        528.3
   clk_q      clk_h            1064.4        372.9
   clk_q      clk_q             301.8         16.4
   clk_q      clk_smp           375.7        133.4
   clk_smp    clk_h             345.9        107.4
   clk_smp    clk_q             271.2         54.4
   clk_smp    clk_smp            86.6         38.7
   scan_clk   scan_clk         4440.9         16.4

The worst path is still an output port, from u_out_stage.out_data[25] to
its pin on the north edge. The clk_cfg to clk_h and clk_h to clk_q pairs are
scan paths through lockup latches into the SI pins of the next segment
register, which the timer keeps in func mode. They meet with a wide margin.

==================== ============= =============
figure               run 2         run 3
==================== ============= =============
DERIV_TAPS           7             11
lane outline         49.5 x 98.8   51.8 x 103.1
die                  250.0 x 263.5 259.2 x 287.3
top cells            15,685        16,511
top cell area        1,808 um2     2,019 um2
func setup WNS (SS)  +116.2 ps     +86.6 ps
func hold WNS (SS)   +8.3 ps       +16.4 ps
shift hold WNS (SS)  +8.3 ps       +16.4 ps
overflow             0.095         0.093
==================== ============= =============

Not checked
-----------

- The fast corner, which the clock tree stage times with the tree built.
- The lane paths are timed by the lane's views, not flat.
