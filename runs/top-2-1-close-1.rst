Top closure of release 2.1, run 1
=================================

The 2.1 top in the outline of run top-2-1-trial-6 (243.0 x 268.38 um,
65,216 um2), on the signed-off 2.0 lane, from the 2.0 synthesized netlist
and constraints. This is the final 2.1 top. It was built at commit a9c74b6,
whose layout scripts commit a27dc23 restores after trial 7, and which a
rebuild at a27dc23 repeats byte for byte (5_final.def sha256 0706b0e0):

.. code-block:: text

   make top-gds-2.1 top-cts-trial-2.1 top-route-trial-2.1 top-vt-check-2.1 top-vt-check-bad-2.1 \
     top-nb-arrival-2.1 top-lane-lag-2.1 top-hold-classes-2.1 top-picture-final-2.1
   signoff run signoff/panaca_dfe_2_1.toml -j 8 --out build/signoff/top-2-1-close-1
   signoff run signoff/panaca_dfe_2_1.toml --record -j 8 --out build/signoff/panaca_dfe_2_1

The flow from floorplan to GDS took about three minutes at four threads.

.. image:: top-2-1-close-1.png
   :width: 400

Exchange registers are green, capture registers yellow and output
registers teal, as in the 2.0 records. Two register files stand at each
end of the spine.

Sign-off
--------

Run top-2-1-close-1 passed every check but record, which needs the row of
runs/signoff.csv that only a --record run writes (30 passed; antenna,
rebuilt and faults not applicable). The --record run followed on the same
layout, with the 2.0 lane's own --record run in the same build
(build/signoff/dfe_lane_2_0.record1, copied from the lane's sign-off):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS panaca_dfe_2_1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its 15 rows of runs/signoff.csv are committed (commit 87459da).

.. code-block:: text

   figures: bench_throughput_gsps=8.811 bench_cycles=4811 synth_cells=7591 die_area_um2=65216
     core_area_um2=64665 cell_area_um2=2752.6 wire_length_um=3.4863e+05 power_mw=104.52 period_ns=0.908
     setup_slack_ns=0 hold_slack_ns=0.012357 timed_endpoints=14482 exceptions=10 excepted_endpoints=350
   SIGNOFF FAIL panaca_dfe_2_1 (not signed off): 30 passed; failed: record; not applicable: antenna,
     rebuilt, faults

Sign-off's figures against the 2.0 top's own --record run
(panaca_dfe_2_0, run top-2-0-close-3), slack in ps:

============================== ============ ============
figure                         2.0          2.1
============================== ============ ============
die area                       74,463 um2   65,216 um2
setup SS, func                 0.0          0.0
setup TT, func                 +89.6        +89.6
setup FF, func                 +145.8       +145.8
setup SS, TT, FF, shift        over 4,300   over 4,300
hold SS, func and shift        +37.3        +37.1
hold TT, func and shift        +20.4        +20.5
hold FF, func and shift        +12.2        +12.4
ADC capture (SS)               +102.7       +12.7
output (SS)                    +109.6       +100.7
exchange, top to lane (SS)     +249.4       +145.4
nb_data setup (SS)             +174.0       +220.2
clock latency                  563.2        558.8
port skew                      68.2         72.5
signal wire                    340,552 um   348,631 um
own cells                      23,013       24,546
power (TT, workload)           104.55 mW    104.52 mW
static IR drop                 0.75%        0.65%
============================== ============ ============

Setup of 0.0 ps is the lockup latch after lane 6's chain, which borrows,
as in 2.0. The ADC capture is the only class that lost much. Its worst path
is adc_valid from the pin at the die center to lane 7's valid register in
column 0, now on LVT, where 2.0 had 7.4% SLVT on that class.

Lag and nb_data
---------------

From ``top-lane-lag-2.1`` and ``top-nb-arrival-2.1`` on the final database
and its extracted wires, least to most over the eight lanes in ps. The
window is that of the lane's constraints in each mode, and the spare is the
smaller distance to its ends.

====== ===== ======= =============== ============== =====
corner mode  clock   window          2.1            spare
====== ===== ======= =============== ============== =====
SS     func  clk_h   9.7 to 121.7    22.3 to 100.5  12.6
SS     func  clk_q   10.7 to 122.7   26.9 to 106.8  15.9
SS     shift clk_h   -13.9 to 126.1  3.9 to 101.2   17.8
SS     shift clk_q   -12.8 to 127.2  8.3 to 107.4   19.8
TT     func  clk_h   3.7 to 91.7     17.8 to 75.3   14.1
TT     func  clk_q   3.7 to 91.7     21.0 to 79.1   12.6
TT     shift clk_h   -10.9 to 95.1   6.9 to 76.4    17.8
TT     shift clk_q   -10.8 to 95.2   9.9 to 80.1    15.1
FF     func  clk_h   0.0 to 74.0     15.5 to 60.4   13.6
FF     func  clk_q   -0.5 to 73.5    17.8 to 62.9   10.6
FF     shift clk_h   -9.2 to 76.8    9.1 to 61.6    15.2
FF     shift clk_q   -9.6 to 76.4    11.3 to 63.9   12.5
====== ===== ======= =============== ============== =====

The clk_smp trunk sizing, redone on the shorter trunks, took a BUFx6f
(66.8 ps of mean lag against the lane's 66.2 ps at SS) where 2.0 took a
BUFx8. The least spare is 10.6 ps, against 4.7 ps in 2.0.

The least nb_data arrival after the lane's mean clk_smp arrival is 60.2,
43.5 and 31.8 ps at SS, TT and FF, in both modes, at u_lane4/nb_data[2],
against the lanes' -min of 40, 28 and 20 ps. The top added no delay of its
own on these paths. Lanes 4 and 7 take their partner's sample from the
output register beside them; the lanes across the spine read 47.9 ps and
more at FF.

Threshold voltage
-----------------

``top-vt-check-2.1`` passes on the final database, and its failing case,
which gives one nb_data cell its SLVT twin, fails as it must:

.. code-block:: text

   VT CHECK PASS: no SLVT cell on the 1537 cells of nb_data and nb_valid paths
   VT CHECK: _08938_ made INVx3_ASAP7_75t_SL for the failing case
   VT CHECK FAIL: 1 SLVT cells on nb_data or nb_valid paths: _08938_

================================ ================= =================
class                            2.0               2.1
================================ ================= =================
nb_data, nb_valid                1,579, 0.0%       1,537, 0.0%
exchange, top to lane            3,177, 100.0%     3,221, 0.0%
exchange, lane to top            572, 2.3%         699, 0.0%
divider fanout                   62, 90.3%         50, 0.0%
ADC capture                      1,096, 7.4%       1,760, 0.1%
output                           1,256, 59.1%      1,094, 17.6%
top, all own cells               23,013, 18.0%     24,546, 0.9%
================================ ================= =================

Setup repair closes every path with LVT to its margin, and SLVT went only
to the 212 cells of paths that still failed, nearly all on the output path.

Power
-----

Own-cell power from sign-off's instance reports (``make
top-power-classes-2.1 T21_POWER_RUN=build/signoff/top-2-1-close-1
T21_POWER_RUN_20=build/signoff/panaca_dfe_2_0.record1``), at TT on the
workload; the lanes count at 10.31 mW each and the register files at
1.66 mW:

.. code-block:: text

   class                          2.0         2.1
   hold cells                 0.54 mW     0.82 mW
   repeaters                  5.89 mW     5.51 mW
   clock tree                 1.34 mW     1.37 mW
   logic and registers        2.68 mW     2.70 mW
   own cells                 10.45 mW    10.41 mW

The repeaters lost 0.38 mW with the shorter wires, and the hold cells took
0.28 mW more, mostly on the ADC capture (see below). Leakage fell from
0.586 to 0.547 mW with the SLVT share.

IR drop
-------

Sign-off's static drop with each lane at its 2.0 figure (10.31 mW) is
0.65% (VSS, 4.5 mV) and 0.37% on VDD, against the top's share of 2.2%. With
the lane's own 0.387% (run lane-2-0-close-1) the sum is 1.04%, under the 3%
per rail. Power and IR rest on the register files' typical-only views and
the stated macro powers, and are estimates.

Routing and the ECO stage
-------------------------

Global routing ended without overflow (tightest window 116% at the inner
west register file, 0.2% of the die above 100%, see run top-2-1-trial-6)
and detailed routing with 0 violations. The ECO stage found no endpoint
below -0.05 ps on the routed database and left it as it was:

.. code-block:: text

   ECO: 0 failing endpoints on the routed database
   ECO: 0 failing endpoints after the stage

Hold cells by class
-------------------

``top-hold-classes-2.1`` on the final database, with 2.0's counts from its
final database (run top-2-0-close-3). Need and floor are counted from each
endpoint's own path at FF in both modes, at 10 ps a cell; the method and
the causes are in the specification's section on Release 2.1.

.. code-block:: text

   class                                     cells  endpoints       need      floor
   snapshot, stage_data to s_i and s_q         449        224          0          0
   ADC capture                                 859        200         66         31
   cfg_bridge                                  758         92        325         92
   register files                              499        346        252        252
   lane pins                                     1          9          0          0
   scan inputs                                1064       1042         19         13
   other                                       686        637         15          4
   all hold cells                             4316

   2.0: snapshot 1344, ADC capture 309, cfg_bridge 677, register files 439,
        lane pins 0, scan inputs 955, other 644, all 4368

The snapshot fell from 1,344 to 449 cells once the gated tree took the
stage_data registers' latency, and its paths now meet hold without any of
them. Every class but the register files holds far more cells than its
final paths need, because each stage repairs to a margin on its own wires
and none takes cells out.

Flow checks
-----------

- ``top-diff-check-2.1`` passes at this commit. With one blank line added
  to flow/top_2_1/picture.tcl it failed as it must, and passed again once
  the line was taken out:

  .. code-block:: text

     flow/top_2_1/changes.diff is stale: make top-diff-2.1
     make: *** [flow/top_2_1/top.mk:314: top-diff-check-2.1] Error 1

- ``early-top-2.1`` (the early sign-off of panaca_dfe_2_1 on the 2.0
  synthesized netlist, out build/signoff/panaca_dfe_2_1.early) gave
  SIGNOFF PARTIAL with its 4 checks passed.
- The 2.0 top's final DEF was not touched: build/r2_0 was only read.

What is open
------------

- No spine gcell above 100% at global route: unmet, 116% (run
  top-2-1-trial-6), after the attempts of runs top-2-1-trial-2 to 7.
- Hold cells: 4,316 against a need of 677 and a floor of 392. No
  hold-cell recovery was run, and the cause of the cfg_bridge class (the
  clk_cfg tree's shift alignment) was not changed.
- The ADC capture keeps +12.7 ps at sign-off, where 2.0 kept +102.7 ps.
- The flat checks of the 2.1 layout (flat timing, clock report, ratio
  report, phase, scan, four-state reset, port paths, floorplan and pin
  checks) are not run here.
