Lane ECO run 1
==============

The release 1.1 ECO on the routed 1.0 lane, ``make lane-eco`` at commit
d5b1aa6 on the patched RTL of commit 7254a9f. The start is a copy of the
lane of run lane-route-12, whose DEF matched the release record
(116ef8f5e4a4) before the copy and again when written from the copy. The
chain from the logic import to the Liberty views takes about 1 minute 30
seconds on four threads, and two forced reruns gave byte-identical
databases, DEF, netlist, SPEF, Liberty, LEF and GDS.

.. image:: lane-eco-1.png
   :width: 180

The picture is the final 1.1 lane (``make lane-eco-picture``). Next to the
1.0 lane of run lane-route-12 (lane-route-12.png), only the new cells and
their wires differ, mostly in the middle rows, where the register
multiplexer and the monitor sit.

Logic import
------------

============================================ =========
item                                         count
============================================ =========
registers new in 1.1                         104
registers changed (u_regs.reg_rdata)         32
registers removed                            0
cells created (cones and new flops)          932
start cells swept, with no load left         221
cone pins on a register or SRAM output net   486
cone pins on a port net                      94
cone pins on a nearer net of a buffer tree   78
============================================ =========

The swept cells are the old read multiplexer of reg_rdata and its hold
buffers. The imported lane equals the 1.1 synthesized netlist with scan_en
at 0 (``make lane-eco-logic-equiv``), and with one imported AND2 made an
OR2 it is found unequal (``make lane-eco-logic-equiv-bad``).

Register names of the two syntheses differ in the inference suffix alone
(u_lms.acc is ``$_SDFFE_PP0P_`` in 1.0 and ``$_DFFE_PP_`` in 1.1), so the
import pairs registers on the name ahead of that suffix.

Placement, repair and routing
-----------------------------

- 340 spare cells with their tie cells in 34 groups, and the clk_smp heads
  of chains 0 and 1 with their lockup latches (6 cells).
- 13 new clock buffers (eco_clock_*) beside the leaf buffers that would
  otherwise take more than two new sinks. Without them 59 new sinks landed
  on one clk_smp leaf and sign-off's TT clock slew failed at 65.0 ps
  against 60.
- Right after legalization, SS func setup was -196.7 ps (39 endpoints in
  the SAT_COUNT incrementer and the clip cones) and FF hold -39.0 ps.
  Repair of new paths only added 335 cells. The repair moved 69 start cells
  towards their loads although they were held, so the stage puts every
  start cell back before legalization and stops if one stays moved.
- Incremental routing left no router violation and no antenna violation.

ECO figures
-----------

============== ======= =================== ==========
figure         result  goal                check
============== ======= =================== ==========
cells added    1,626   1,278 to 1,733      met
cells removed  221     exactly 221         met
cells resized  0       0                   met
cells moved    0       0                   met
nets rerouted  2,578   at most 3,150       met
============== ======= =================== ==========

Sign-off's count of rerouted nets is 478 higher than the 2,100 nets that
the ECO routed anew, because the detailed router also takes up
neighbours.

Before and after
----------------

=============================== ================= =================
figure (sign-off, extracted)    release 1.0       release 1.1
=============================== ================= =================
setup SS func                   +24.9 ps          +22.0 ps
hold SS func                    \-                +25.5 ps
setup FF func                   \-                +160.1 ps
hold FF, both modes             +9.9 ps           +10.2 ps
setup TT func / hold TT         \-                +115.7 / +15.7 ps
scan flops, all on chains       2,570             2,710
chain lengths                   642 to 643        677 to 678
=============================== ================= =================

scan_in (design review E3)
--------------------------

======================================== ================== ================== ========
layout and constraints                   chain 0 head, SS   chain 1 head, SS   hold FF
======================================== ================== ================== ========
1.0 lane, 1.0 constraints (multicycle)   +2025.1 ps (clk_h) +3939.1 ps (clk_q) +16.3 ps
1.0 lane, 1.1 constraints                +25.1 ps (clk_h)   -60.9 ps (clk_q)   +16.3 ps
1.1 lane, 1.1 constraints                +87.0 ps (clk_smp) +42.8 ps (clk_smp) +10.4 ps
======================================== ================== ================== ========

Without the multicycle, the 1.0 lane misses setup at chain 1's clk_q head
by 60.9 ps. With the new clk_smp heads, scan_in is timed as any clk_smp
input and meets it.

Not tested
----------

- The ECO's retry after a detailed-routing stop on a pin without access
  (DRT-1231) never ran on a real stop. A stand-in error showed that the
  retry unroutes the nets and routes clean, but the parsing of net names
  from a real message is untested.
