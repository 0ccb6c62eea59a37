Flat timing at placement, run 1
===============================

The first flat run of panaca_dfe with the netlist of each placed lane linked
in for u_lane0 to u_lane7. Both levels were at 2_place, and the lane was the
7-tap netlist placed before DERIV_TAPS went to 11, so the figures stand for
the structure of the design rather than its final size. Wires were estimated
from the placement of each level, written as SPEF and read back with the
lane's file under each lane instance. Neither level has a clock tree yet, so
clocks were ideal and the clock report measured nothing. Each session took
under ten seconds with four threads.

Flat slack
----------

Slack in ps, with the derates and uncertainty of the top's constraints and
10% on the lane SRAM's typical view.

====== ===== ====== ====== ================
corner mode  setup  hold   failing (hold)
====== ===== ====== ====== ================
SS     func  +69.7  +7.9   0
SS     shift +4493  +7.9   0
FF     func  +274.5 -24.1  383
FF     shift +4592  -24.1  383
====== ===== ====== ====== ================

The worst setup path runs inside each lane, from the clk_h coefficient
register into the I/Q stage::

    Startpoint: u_lane0/u_lms.coef[120]$_DFF_P_
    Endpoint: u_lane0/u_iq.phase_high[20]$_DFF_P_
    69.7   slack (MET)

Every hold miss at FF ends on an SRAM data pin:

======================= =========== ============
endpoint                endpoints   worst (ps)
======================= =========== ============
fakeregfile_128x64, top 255         -24.1
fakeram_256x64, lanes   128         -4.0
======================= =========== ============

The SRAM views ask 50 ps of hold, and with ideal clocks and no hold repair
before the tree the short paths from the accumulator and log registers fall
short of it. The misses are the same in shift mode, which clocks the same
paths on scan_clk. They are left to hold repair after the clock tree at each
level, and stand in the pending list until then.

Ratio report
------------

The full table of 81 rows is written to build/timing/ratio.rst. Below is the
worst over the eight lanes and at the top, in ps. The top has no path that
starts on clk_h, because its clk_h registers (the reset tree roots) feed only
the lanes.

======= ======= ========= ========= ========= ========= ========= ========= ========= =========
launch  capture lanes SS  lanes SS  lanes FF  lanes FF  top SS    top SS    top FF    top FF
                setup     hold      setup     hold      setup     hold      setup     hold
======= ======= ========= ========= ========= ========= ========= ========= ========= =========
clk_smp clk_smp 69.7      34.2      469.5     11.1      112.5     20.5      274.5     3.9
clk_smp clk_h   272.8     42.3      558.7     23.6      612.7     57.2      765.4     29.8
clk_smp clk_q   435.1     66.8      638.6     31.0      418.8     35.1      628.4     13.0
clk_h   clk_smp 765.8     62.1      864.8     27.1      \-        \-        \-        \-
clk_h   clk_h   267.9     38.7      380.0     13.4      \-        \-        \-        \-
clk_h   clk_q   1309.7    529.0     1345.1    507.4     \-        \-        \-        \-
clk_q   clk_smp 263.0     638.5     362.5     570.8     439.9     118.9     683.5     60.4
clk_q   clk_h   262.2     76.4      1013.9    33.9      \-        \-        \-        \-
clk_q   clk_q   330.9     35.6      352.5     -4.0      437.0     7.9       1932.9    -24.1
======= ======= ========= ========= ========= ========= ========= ========= ========= =========

Size
----

========== ============ =========== ===================================
level      SLVT share   utilization M6 bands
========== ============ =========== ===================================
dfe_lane   14.7%        55.1%       522 of 1,544 tracks (33.8%), 9 bands
panaca_dfe 0.0%         11.2%       not applicable
========== ============ =========== ===================================

The top's utilization counts its own cells and SRAMs over the core less the
lane outlines, so the channels, edge strips and spine all count as free.

Failing cases
-------------

Each check was run once on its bad input and failed on the item spoiled:

================= ============================================ =====================================
check             bad input                                    result
================= ============================================ =====================================
flat timing       900 ps setup uncertainty on clk_smp          SS func setup -800.3 ps
clock report      results with a late clk_h tree in u_lane3    clk_h insertion 761.9 ps, skew and
                                                               crossing over 100 ps
clock report      results cut short                            session did not finish
ratio report      results without u_lane5, hold miss in lane 2 9 rows missing, 1 negative entry
size              placed lane, half its LVT cells on SLVT, one SLVT 57.3%, M6 bands 30.1%,
                  M6 band removed, one wire across a band      1 net in the bands
================= ============================================ =====================================

Not checked
-----------

- Clock skew, insertion and arrival difference at crossing registers, which
  need the trees of both levels.
- Extracted parasitics and the routed lane's M6 wires, which need routing.
