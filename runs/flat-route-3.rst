Flat timing with the lane balanced to the top, run 3
====================================================

The lane of run lane-route-5 and the top routed on it (top-route-4), timed
flat as in run flat-route-1: the top's final netlist with the lane's linked
in for u_lane0 to u_lane7, each level's extracted parasitics read by
instance path, the top's constraints with their 5% derates, one corner a
session (``make timing-lag timing-flat timing-clocks timing-ratio
timing-size``). Every check passes.

Change
------

- The lane's constraints give clk_h and clk_q the lag behind clk_smp that
  the top gives them at the lane pins, per corner, as source latency, and
  the rest of the lag's range as uncertainty on all six crossings between
  the three clocks (specification, Clock distribution).
- The lane builds all three trees to one mean arrival counted from clk_smp
  at the pin, so its divided trees are shorter by the lag, and its own hold
  repair and sign-off see the crossings as the chip does.
- The top is unchanged. Its trees follow the new lane view.

Slack
-----

Worst slack in ps, before (run flat-route-1) and after:

======= ===== ============= ============= ============= =============
corner  mode  setup, run 1  hold, run 1   setup, run 3  hold, run 3
======= ===== ============= ============= ============= =============
SS      func  -0.0          -18.3         -0.0          +28.6
SS      shift +4203         -15.0         +4223         +28.6
TT      func  \-            \-            +131.5        +14.9
TT      shift \-            \-            +4361         +14.9
FF      func  +196.2        -22.0         +209.8        +7.4
FF      shift +4427         -21.8         +4440         +7.4
======= ===== ============= ============= ============= =============

Run 1 had no TT session. The SS setup figure of -0.0 is a lockup latch
that borrows on a scan path in func (run setup-endpoints-1); the flops and
SRAMs have +23.8 ps flat at SS. The worst hold at FF is now a scan shift
path inside every lane (u_deriv.neighbor_prior[0][12] SI), not a crossing.

Crossings
---------

Worst slack over the eight lanes for each ordered pair, from the ratio
report of this run, in ps. Every lane instance's entries, with their
endpoints, are in the ratio report document.

============== ======== ========== ======== ==========
launch, capture setup SS hold SS    setup FF hold FF
============== ======== ========== ======== ==========
clk_smp clk_smp 23.8     28.6       440.4    7.4
clk_smp clk_h   154.8    75.7       470.7    29.2
clk_smp clk_q   343.0    74.2       583.9    33.2
clk_h clk_smp   643.3    106.8      796.8    43.1
clk_h clk_h     260.4    30.3       1034.7   8.4
clk_h clk_q     1187.6   492.4      1278.8   481.3
clk_q clk_smp   205.0    553.7      338.3    506.6
clk_q clk_h     362.9    88.8       1036.5   32.6
clk_q clk_q     2472.5   29.8       3109.3   8.3
============== ======== ========== ======== ==========

The hold from clk_smp into the divided clocks, the miss of run 1, is now
29 to 33 ps at FF, and the reverse direction 43 ps.

Clocks
------

================================ ======== ======== =========
figure                           SS       FF       limit
================================ ======== ======== =========
insertion at lane flops clk_smp  505.8    \-       600
insertion at lane flops clk_h    510.2    \-       715
insertion at lane flops clk_q    513.3    \-       715
clk_smp to clk_h at crossings    21.2     15.3     100
clk_h to clk_smp at crossings    15.7     11.2     100
clk_smp to clk_q at crossings    30.0     13.9     100
clk_q to clk_smp at crossings    11.5     8.8      100
================================ ======== ======== =========

Crossing differences were 37 to 39 ps at SS in run 1.

Lag at the lane pins
--------------------

Measured lag of the divided clocks behind clk_smp over the eight lanes, in
ps, against the lane's constraints (lag from run flat-route-2):

====== ====== ============= ============= ======================
corner clock  mean, run 3   constraints   early to late, run 3
====== ====== ============= ============= ======================
SS     clk_h  64.3          62.8 +- 51    19.3 to 109.8
SS     clk_q  66.3          61.3 +- 51    17.9 to 108.9
TT     clk_h  46.8          45.1 +- 39    12.6 to 81.8
TT     clk_q  47.5          43.6 +- 39    10.4 to 79.3
FF     clk_h  36.3          34.5 +- 32    8.8 to 64.6
FF     clk_q  36.3          33.1 +- 32    6.1 to 61.5
====== ====== ============= ============= ======================

The means moved by up to 5 ps from run 2, since the top's trees follow the
lane view. Every early and late lag stays inside the constraints' range,
which ``make timing-lag`` checks. The lags were not taken again into the
constraints, so that the lane need not be routed once more for a change
that the range covers.

Lane alone
----------

The lane of run lane-route-5 keeps +7.5 ps of hold at FF and +7.5 ps of
setup at SS in its own extraction, with 1,440 hold buffers (989 in
lane-route-2). Its SLVT share is 16.5% and its utilization 58.4%. At SS its
trees' mean arrivals are 245.4 ps (clk_smp), 251.2 ps (clk_h) and 247.9 ps
(clk_q), and at FF 143.9, 143.6 and 140.9 ps, the lag included, so the
balance holds at both corners.

Not covered
-----------

The shift constraints give the lag alone, without its range. The crossing
paths are the same registers in both modes, and the functional range
covers them, but the shift timing of the lane alone does not show it. Flat
timing in shift passes with the same +7.4 ps at FF.
