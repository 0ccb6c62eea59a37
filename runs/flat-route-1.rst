Flat timing on the routed levels, run 1
=======================================

The flat run of panaca_dfe with the final netlist of the routed lane
(run lane-route-2) linked in for u_lane0 to u_lane7 and the routed top of
run top-route-2, each with its extracted parasitics read by instance path.
It also gives the clock report, the ratio report and the size check.

Flat slack
----------

Worst slack in ps, with the derates and uncertainty of the top's
constraints.

====== ===== ====== ======= ================
corner mode  setup  hold    failing (hold)
====== ===== ====== ======= ================
SS     func  -0.0   -18.3   154
SS     shift +4203  -15.0   91
FF     func  +196.2 -22.0   573
FF     shift +4427  -21.8   578
====== ===== ====== ======= ================

Every hold miss is a path from a clk_smp register into a clk_h or clk_q
register inside a lane, such as the estimator's capture of its own row:

.. code-block:: text

   Startpoint: u_lane6/u_lms.row_sq[3]$_DFF_P_ (clk_smp)
   Endpoint: u_lane6/u_lms.cap_sq[3]$_DFF_P_ (clk_h)
                         250.5  250.5   clock network delay (propagated)
                         315.9  315.9   clock network delay (propagated)
                               -22.0   slack (VIOLATED)

The paths the other way, clk_h into clk_smp, keep +115 to +124 ps of hold
at SS and +51 to +63 ps at FF in every lane (ratio report), so the divided
clocks reach the lane flops late rather than the paths being short. The top
brings clk_h and clk_q to the lane pins about 72 ps after clk_smp at SS (the
divider's clock gate, buffer and multiplexer), and the lane's trees for them
are only 42 to 45 ps shorter than its clk_smp tree. The lane's own timing
sees its three clock ports aligned, so its hold repair does not cover the
rest, and the 5% derate on the long clock paths widens it.

Clocks
------

================================ ======== ======== =========
figure                           SS       FF       limit
================================ ======== ======== =========
skew clk_smp                     28.8     21.5     100
skew clk_h                       29.9     18.2     100
skew clk_q                       27.1     18.3     100
insertion at lane flops clk_smp  504.8    303.2    600
insertion at lane flops clk_h    529.3    315.9    715
insertion at lane flops clk_q    531.6    314.6    715
clk_smp to clk_h at crossings    37.3     25.0     100
clk_smp to clk_q at crossings    39.0     24.8     100
================================ ======== ======== =========

All in ps, each with the 5% derate. Every clock target is met.

Size
----

The lane has 10.6% SLVT cells and 57.4% utilization, the top 0.0% SLVT.
The lane's 655 M6 wires keep out of the nine bands, which hold 540 of its
1,612 M6 tracks (33.5%).

Fix for the next run
--------------------

We will shorten the lane's clk_h and clk_q trees by a further 35 to 40 ps,
so that the three clocks reach the lane flops together, and give the lane's
constraints the top's arrival of the divided clocks as a source latency, so
that the lane's own repair sees what is left. The clk_h to clk_smp paths
have the hold to give. This needs the lane routed and signed off again and
then the top, and was not run here. The misses stand in the pending list
under flat_timing and ratio_report.
