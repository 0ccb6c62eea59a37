Flat timing of the closing layouts, run 5
=========================================

The lane of run lane-route-9 and the top routed on it (top-route-6), timed
flat: the top's final netlist with the lane's linked in for u_lane0 to
u_lane7, each level's extracted parasitics read by instance path, the top's
constraints with their 5% derates, one corner a session (``make timing-lag
timing-flat timing-clocks timing-ratio timing-size``). Every check passes.

Slack
-----

Worst slack in ps, before (run flat-route-1) and after:

======= ===== ============= ============= ============= =============
corner  mode  setup, run 1  hold, run 1   setup, run 5  hold, run 5
======= ===== ============= ============= ============= =============
SS      func  -0.0          -18.3         -0.0          +34.3
SS      shift +4203         -15.0         +4079         +34.3
TT      func  \-            \-            +25.5         +18.3
TT      shift \-            \-            +4255         +18.3
FF      func  +196.2        -22.0         +125.9        +11.3
FF      shift +4427         -21.8         +4357         +11.3
======= ===== ============= ============= ============= =============

Run 1 had no TT session. The setup figure of -0.0 at SS is a lockup latch
that borrows on a scan path in func (run setup-endpoints-1 shows how the
figure comes about). The worst hold at FF is a scan shift path inside every
lane, not a crossing.

Crossings
---------

Worst slack over the eight lanes for each ordered pair, from the ratio
report of this run, in ps. The entries of every lane instance and of the
top, with their endpoints, are in the ratio report document.

=============== ======== ======== ======== ========
launch, capture setup SS hold SS  setup FF hold FF
=============== ======== ======== ======== ========
clk_smp clk_smp 62.5     34.3     455.5    11.3
clk_smp clk_h   23.7     98.4     404.4    46.5
clk_smp clk_q   350.3    100.6    593.1    45.3
clk_h clk_smp   602.2    135.8    780.8    58.8
clk_h clk_h     144.0    37.6     953.3    12.7
clk_h clk_q     1205.5   482.7    1291.5   475.0
clk_q clk_smp   215.4    542.9    342.8    501.0
clk_q clk_h     129.4    109.1    941.6    46.0
clk_q clk_q     2635.1   37.2     3220.9   12.1
=============== ======== ======== ======== ========

The hold from clk_smp into the divided clocks, the miss of run 1, is now
45 to 47 ps at FF. The wider range costs setup on the same crossings:
clk_smp into clk_h keeps 23.7 ps at SS, against 154.8 ps in run
flat-route-3, because hold buffers on those paths now cover the range.

Clocks and lag
--------------

================================ ======== ======== =========
figure                           SS       FF       limit
================================ ======== ======== =========
insertion at lane flops clk_smp  507.3    305.4    600
insertion at lane flops clk_h    495.1    291.6    715
insertion at lane flops clk_q    502.1    298.0    715
clk_smp to clk_h at crossings    45.5     27.0     100
clk_h to clk_smp at crossings    16.4     17.5     100
clk_smp to clk_q at crossings    23.8     19.1     100
clk_q to clk_smp at crossings    26.6     18.9     100
================================ ======== ======== =========

The widest crossing difference is in the top's own reset synchronizer
(u_clk_rst.rst_hq_src into lane_rst_h), not in a lane.

Measured lag at the lane pins against the lane's constraints, in ps:

====== ===== ====== ============= ============== =================
corner mode  clock  mean, run 5   constraints    early to late
====== ===== ====== ============= ============== =================
SS     func  clk_h  62.5          65.7 +- 56     17.2 to 107.6
SS     func  clk_q  66.4          66.7 +- 56     19.8 to 111.5
FF     func  clk_h  35.0          37.0 +- 37     6.2 to 63.0
FF     func  clk_q  36.4          36.5 +- 37     7.3 to 63.9
SS     shift clk_h  56.1          56.1 +- 70     4.9 to 107.2
FF     shift clk_h  33.3          33.8 +- 43     3.1 to 62.8
====== ===== ====== ============= ============== =================

``make timing-lag`` passes on every corner and mode, TT included.

Size
----

The lane has 13.8% SLVT cells and 59.0% utilization. Its M6 wires keep out
of the nine bands. The top has no SLVT cells.
