Lane pins off the M5 straps, run 2
==================================

The routed lane of lane-route-1 gave the top five shorts on M6 at the
north lanes' pins xi_data[38] and xi_data[40]. Both are M5 pins that stood
within 0.03 um of an M5 supply strap pair. The straps end 0.25 to 0.5 um
under the north edge, but the abstract closes M6 over the whole pin strip
and leaves M5 open there only between the lane's own shapes. Beside a
strap the top's router found no way down on M5, took M6 and ran into the
obstruction. Of the 199 M5 pins, 11 stood on the x of a strap and 11 more
lay within 0.1 um of one.

Pin placement now drops every M5 track within 0.1 um of a strap pair, as
the strap settings give it, so no M5 pin comes closer than 0.088 um to a
strap edge. The pins keep their groups, sides and order, and the rest of
the flow is unchanged. The whole flow was run again from the floorplan.

Figures
-------

Worst slack in ps at 5_final, extracted wires:

======= ============ ========== ============ ==========
corner  setup func   hold func  setup shift  hold shift
======= ============ ========== ============ ==========
SS      +35.4        +20.7      +4,541       +20.5
FF      +205.2       +6.9       +4,605       +7.8
======= ============ ========== ============ ==========

=========================== =============== ===============
figure                      lane-route-1    lane-route-2
=========================== =============== ===============
M5 pins within 0.1 um of a  22              0
strap
placed cells                15,976          15,603
cell area (um2)             2,384.9         2,362.3
hold cells                  about 1,240     about 870
worst setup, SS (ps)        +43.6           +35.4
worst hold, FF (ps)         +7.4            +6.9
global route overflow       0               0
router violations           0               0
wire length (um)            82,010          80,787
=========================== =============== ===============

Mean register latency after routing, in ps:

======= ====== ====== ==================== ====================
clock   SS     FF     spread at SS         spread at FF
======= ====== ====== ==================== ====================
clk_smp 245.6  143.6  4.3                  4.3
clk_h   201.0  117.7  4.4                  4.1
clk_q   203.3  117.0  7.0                  8.1
======= ====== ====== ==================== ====================

The spread is that of the registers without derates. clk_h and clk_q
stay 42 to 45 ps shorter than clk_smp at SS. The SRAM clock pin arrives
4 ps after the latest of its registers at SS and 1.3 ps after at FF.

Not checked
-----------

- Whether the top routes clean to the moved pins; the top has to place
  and route again with the new abstract.
