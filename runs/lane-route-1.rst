Lane clock tree and routing, run 1
==================================

The first back end of dfe_lane, from the placement of lane-place-2 to the
hand-off views. After the placement every stage loads SS and FF and times
both modes in one session, with estimated wires up to global routing and
extracted wires after detailed routing. The flow runs from the floorplan
to the views in about a minute with six threads.

.. image:: lane-route-1.png
   :width: 300

Two changes reached the placement while the first sign-off runs were read
(see lane-signoff-1): every switching port now meets a BUFx2 (302 inputs,
90 outputs), and the north row holds taps and fill only. The placed lane
then reads +50.5 ps setup at SS (clk_smp) with 14,643 cells.

Clock trees
-----------

The tree builder runs with LVT buffers and a skew limit of 25 ps. The SRAM
clock pin is taken off before the tree and given a leaf buffer of its own
after it. Buffers at each clock root then bring the mean register latency
to the specification's insertion, and the buffer next to the pin takes the
cell that lands nearest the target. The placement estimate reads a tree
8 to 11 ps longer than extraction does, so the roots aim 8 ps high.

Mean register latency in ps, without derates for the routed columns:

======= ========== ============ =========== ===========
clock   tree alone with roots,  routed, SS  routed, FF
        (estimate) estimate
======= ========== ============ =========== ===========
clk_smp 143.5      257.6        246.3       143.7
clk_h   146.7      211.1        203.2       118.5
clk_q   146.3      210.6        202.4       116.7
======= ========== ============ =========== ===========

clk_h and clk_q are 43 to 44 ps shorter than clk_smp at SS and 25 to 27 ps
at FF. Without derates the registers of each clock lie within 3.1 ps
(clk_smp), 4.3 ps (clk_h) and 6.4 ps (clk_q) at SS, gated branches
included. The SRAM clock pin arrives 8.7 ps after the latest of its
registers at SS and 2.0 ps after at FF. With the 5% derates the reported range at SS is 227.9 to
264.8 ps for clk_smp, 180.1 to 220.3 ps for clk_h and 181.2 to 228.8 ps
for clk_q.

Hold repair
-----------

The first tree stage repaired hold with BUFx2 and a margin of 15 ps. It
added 3,069 buffers (+8.2% area), stopped at the repair's 20% cap and left
endpoints under the margin. Before repair, 1,792 endpoints were under
15 ps at FF:

- 397 input ports. Their minimum delay of 0 counts from the mean register
  latency, and with the derates on the clock paths they missed by up to
  33 ps at FF and 47 ps at SS.
- 126 paths from clk_h into clk_smp, whose tree is 50 ps longer by design.
- 74 SRAM data pins, which ask 50 ps of hold.
- 1,189 paths between registers of one clock, 1,072 of them at 10 to
  15 ps.

A margin of 8 ps leaves most of the last group alone, and the kit's delay cells
(HB1xp67 to HB4xp67, otherwise barred with the other weak cells) take a
third of the buffers for the same delay. The stage then added 822 buffers
(+2.4%). The SRAM's own leaf later took its clock pin off a register leaf,
whose 25 fF had slowed that leaf and the SRAM by 22 to 26 ps, and saved
about 270 more.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6, with a 25% reduction of
every layer for the global router. The M6 bands keep their blockages.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 150 tracks on 119 gcell edges
   Total           563667        143600           25.48%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 1554.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (fifth pass)
   Total wire length = 82010 um.

Global routing ends with no overflow, and detailed routing is clean after
five passes. The ECO stage extracts the routed lane and finds no setup
miss, no hold slack under 2 ps and no limit exceeded, so it leaves the
database as it is. Its repair round was run once on a copy with the hold
threshold at 12 ps: it added 537 delay cells, rerouted 543 nets with no
violation left and brought every hold slack over 12.6 ps. Fill places
19,674 cells, after which the router's check finds 0 violations and 0
antennas. That check stops the stage on any marker, and counted 13 on a
route cut off after its first pass.

Timing
------

Worst slack in ps. Placement and global routing use estimated wires,
the routed lane extracted wires. SRAM paths rest on its typical view.

========== ======= ============ ========== ============ ==========
stage      corner  setup func   hold func  setup shift  hold shift
========== ======= ============ ========== ============ ==========
3_cts      SS      +34.4        +18.5      +4,528       +27.3
3_cts      FF      +205.1       +8.1       +4,610       +8.1
4_groute   SS      +35.1        +29.4      +4,537       +29.4
4_groute   FF      +153.9       +8.0       +4,618       +8.0
5_final    SS      +43.6        +28.9      +4,536       +28.9
5_final    FF      +154.6       +7.4       +4,617       +7.4
========== ======= ============ ========== ============ ==========

The worst setup path at SS is the I/Q phase product in clk_smp, as at
placement. No slew, capacitance or fanout limit is exceeded.

Before and after
----------------

=========================== ============== ==============
figure                      2_place        5_final
=========================== ============== ==============
cells (no fill or taps)     14,643         15,976
cell area (um2)             2,267.6        2,384.9
utilization of the core     55.6%          57.8%
SLVT share                  9.9%           10.5%
clock buffers               0              129 and 11 at roots
hold cells                  1              about 1,240
worst setup, SS (ps)        +50.5          +43.6
worst hold (ps)             +2.6 (ideal)   +7.4 (FF)
=========================== ============== ==============

Hand-off views
--------------

- dfe_lane.final.v without fill and taps, 5_final.def and 5_final.odb.
- dfe_lane.ss.spef, .tt.spef and .ff.spef. ASAP7 has one set of
  extraction rules, so the three files hold the same wires.
- dfe_lane.ss.lib, .tt.lib and .ff.lib, each written in a session with
  one corner and the extracted wires, from the func constraints without
  their driving cell.
- dfe_lane.lef, the abstract of the routed lane: M1 to M5 closed but for
  the pin strip, M6 closed outside the nine bands.
- 5_final.gds, the kit's cells merged in by KLayout. The SRAM has no
  layout and stays an empty cell.

Not checked
-----------

- Flat timing of the top with the routed lane, and the top's use of the
  new views.
- The clock insertion at lane flops and the arrival difference at
  crossing registers, which only flat timing with the top's trees gives.
