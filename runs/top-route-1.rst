Top clock tree and route, run 1
===============================

The first run of panaca_dfe from the placement of run 3 through the clock
tree, global and detailed routing, a repair stage on extracted wires, fill,
netlist, SPEF and GDS. The lanes are the routed lane's abstract, views and
layout. Every figure below is from the final run unless a table says
otherwise.

.. image:: top-route-1.png
   :width: 400

Fill and wiring are left out of the picture. The group of cells left of
the west register file is the clk_cfg delay line beside its multiplexer.

Clock tree
----------

Each of clk_smp, clk_h and clk_q leaves its root multiplexer at the spine
center through a BUFx16f, splits into a west and an east branch and ends
on four BUFx12f column taps. Each tap drives the two lane pins of its
column, the lockup latches that take those lanes' chains, and the root of
its spine segment. The segments, the gated correlation clock and clk_cfg get
trees from the tree builder. Buffers ahead of each segment root and of the
correlation gate then bring the mean latency of the top registers to the
lanes' own register latency, which is the lane pin arrival plus the clock
tree path of the lane's view at the pin's slew.

.. code-block:: text

   LATENCY clk_smp lane pins: 260.7 ps at 50.8 ps slew, lane tree 253.4 ps
   LATENCY clk_smp segment 1: 388 registers, 397.2 ps from the tree, 521.1 ps with 5 delay buffers, target 514.1 ps
   LATENCY clk_q gated: 896 registers, 405.1 ps from the tree, 527.2 ps with 5 delay buffers, target 535.1 ps

Arrivals from the clk_smp pin after the clock tree stage's repairs, with
wires estimated from placement (ps):

======== ======= ================ ================ ================ ================
corner   clock   lane pins min    lane pins max    top regs min     top regs max
======== ======= ================ ================ ================ ================
SS       clk_smp 247.2            262.9            470.7            521.6
SS       clk_h   318.4            329.7            487.5            510.8
SS       clk_q   323.7            336.3            470.7            521.6
FF       clk_smp 147.8            162.9            263.4            310.5
FF       clk_h   188.8            198.3            290.8            301.0
FF       clk_q   190.8            202.6            263.4            310.5
======== ======= ================ ================ ================ ================

The farthest lane clk_smp pin sees the clock 262.9 ps after the pin, within
the 300 ps that the clock plan gives the top. clk_h and clk_q reach the lane
pins 71 ps later than clk_smp at SS and 41 ps later at FF, which is the
divider's gate, buffer and multiplexer. With the lane's trees of 253 ps
(clk_smp) and 202 to 207 ps (clk_h, clk_q) that puts the lane registers near
510 ps for clk_smp and 525 ps for the divided clocks at SS, so the top
registers sit inside the same 100 ps window.

The project's flat clock report on both routed levels, with extracted
wires, confirms it (ps):

======== ======= ========== ================= ==================================
corner   clock   skew       insertion at      largest arrival difference at
                            lane registers    crossing registers
======== ======= ========== ================= ==================================
SS       clk_smp 23.5       499.8             31.6 (clk_smp to clk_q)
SS       clk_h   30.9       522.3             28.4 (clk_h to clk_smp)
SS       clk_q   24.6       522.3             13.4 (clk_q to clk_smp)
FF       clk_smp 18.6       298.9             19.8 (clk_smp to clk_h)
FF       clk_h   19.1       310.8             20.8 (clk_h to clk_smp)
FF       clk_q   13.4       308.7             4.0 (clk_q to clk_smp)
======== ======= ========== ================= ==================================

Skew counts every register of the clock in lanes and top together.

Three changes brought the hold buffers of the clock tree stage down:

============================================ =============== ============
step                                         hold buffers    FF hold at
                                             at the tree     SRAM data
============================================ =============== ============
SRAM clocks on the nearest gated leaf         5,337           -52.7 ps
SRAM clocks on one buffer at the gated root   (tree at 974 ps) \-
one buffer beside each SRAM, clk_cfg matched  2,550           +5.7 ps
============================================ =============== ============

- The SRAMs ask 50 ps of hold on every data pin. Hung on the leaves of the
  gated tree they needed two or three hold buffers on each of 256 write data
  pins. Each SRAM now takes its two clock pins from a BUFx8 beside them,
  driven from the root net of the gated clock, so its edge comes one tree
  earlier than the registers that write it. One buffer for all four SRAMs
  drew 70 ps of wire at FF, and the eight pins straight on the gate's output
  (200 fF) took the gated tree to 974 ps.
- In shift every tree carries scan_clk, and the clk_cfg tree had 157 ps
  against 586 ps for the clk_smp registers. Eighteen buffers behind its
  multiplexer match it, which removed hold misses of up to 341 ps in shift.
- Most of the remaining hold buffers are on scan paths (SI pins, 927 ends
  under 15 ps at FF) and on paths from clk_smp into the clk_q correlation
  snapshot registers, which see their clock 25 ps later than clk_smp.

Routing
-------

The first route, with the spine at 45.36 um, left 5,265 violations, nearly
all over the register files at the spine center. Over them only M5 to M7
are free, and the 168 bit exchange buses and the snapshot buses of the
correlation engine all cross the center. The router named the cause itself:

.. code-block:: text

   [WARNING DRT-9910] 5265 violations are left after 6 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (13617 to 8759 in 16 passes). Cure: fewer
   wires over blocks (most over u_corr_engine.g_ram\[2\].u_ram.u_sram): ...

The runs below used the same placement scripts on the lane's clock-tree
view. The last column is the final run on the routed lane.

================================ ========= ========= ========= ========= =========
figure                           spine 45  spine 60  + SRAM    + R0      routed
                                                     straps    shift     lane
================================ ========= ========= ========= ========= =========
die above 100% at global route   2.9%      0.6%      0.6%      0.6%      0.6%
tightest gcell                   160%      119%      119%      119%      119%
detailed route violations        5,265     770       563       0         21
================================ ========= ========= ========= ========= =========

- A spine of 60.48 um leaves 13 um of rows above and below the register
  files for the horizontal buses.
- The register files' own M5 straps now start 2 um in from their edges, so
  that no strap or via lands beside the pin edge.
- On the 0.432 um grid the pins of an unmirrored register file lie right on
  an M5 track next to the ends of its M4 supply pins, and all 770 remaining
  violations stood on the pin edges of the two R0 files. A shift of
  0.032 um puts their pins where the mirrored ones are.

The 21 violations of the final route all stand at two lane pins,
xi_data[38] and xi_data[40], in every lane: 16 M5 spacing markers against
the lane's obstruction and 5 M6 shorts with it in the north row. Both pins
lie 0.032 um from the lane's M4 supply strap at x = 11.048 um, and the
routed lane's abstract covers the pin strip on M5 and M6 around them. The
router can reach them only across that obstruction. This needs the two pins
moved in the lane (one track off the strap), and it is listed as pending.

The trunk nets first carried a double-width rule. The router wrote all of
that wire at the least width as taper, and sign-off's extraction then left
33 clock nets without parasitics, so the rule is gone and the trunks keep to
M5 and M6 by their layer range. Nets that the tree stage made also carried
their driver's name, which the same check reads as missing parasitics.
They now end in _out.

Timing
------

================ ========== =========== =========== ========== ===========
stage            SS func    SS func     SS shift    FF func    FF func
                 setup      hold        hold        setup      hold
================ ========== =========== =========== ========== ===========
clock tree       -0.0       +38.7       +29.5       +183.5     +14.4
global route     -0.0       +33.4       +33.4       +176.4     +10.6
extracted (ECO)  -0.0       +37.2       +37.2       +179.8     +12.3
================ ========== =========== =========== ========== ===========

Slack is in ps, with the derates and uncertainty of each mode and both
corners loaded as scenes of one session. The SS setup figure of -0.0 is the
lockup latches after the lanes' chains borrowing time in func mode, where
their inputs are scan paths. The ECO stage is one round of repair on
extracted wires, with the 570 nets of new or moved cells routed again. It
added 287 hold buffers after sign-off's own extraction had shown one FF hold
miss of 1.9 ps on an earlier layout.

================= ============ ============ ============
stage             cells        area (um2)   hold buffers
================= ============ ============ ============
placement         16,511       2,019        0
clock tree        19,676       2,303        2,632
final             23,557       2,621        4,119
================= ============ ============ ============

Cells leave out fill, taps and end caps. Repairs on global routes added
2,433 buffers on long nets. No cell of the top is SLVT.

The project's flat timing of both levels fails hold inside the lanes, while
each level passes alone:

.. code-block:: text

   FAIL SS func hold: worst -7.2 ps, total -205.4 ps, 77 failing endpoints
   FAIL FF func hold: worst -15.9 ps, total -3062.5 ps, 478 failing endpoints
   FAIL FF shift hold: worst -11.0 ps, total -244.9 ps, 96 failing endpoints

Every failing path runs from a lane's clk_smp register into a lane's clk_h or
clk_q register (for example u_lane2/u_lms.row_q[5] to u_lane2/u_lms.cap_q[5],
launched at 250 ps, captured at 310 ps at FF). The lane's own constraints
create clk_h and clk_q at its pins with no latency, while the top delivers
them 71 ps (SS) and 41 ps (FF) after clk_smp. The lane's shorter clk_h and
clk_q trees take back all but about 20 ps of that, which the lane's hold
repair never saw.

Not checked
-----------

- The GDS against the kit's DRC and LVS decks, which the whole sign-off run
  does.
