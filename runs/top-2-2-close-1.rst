Top closure of release 2.2, run 1
=================================

The 2.2 top in the 2.1 outline (243.0 x 268.38 um, 65,216 um2), laid out by
the 2.1 top scripts on the 2.2 top netlist and the 2.2 lane's views. The
netlist is the synthesis of the 2.2 source copy at the 2.0 clocks (7,598
cells against 7,591 in 2.1). The lane is the 2.2 lane of run
lane-2-2-close-1 (final DEF sha256 0f5a1563), whose build and source copy
were copied into this build before the lane's make rules were in this
clone. The flow therefore ran with its inputs named directly, which gives
the same stamps as ``make top-gds-2.2``:

.. code-block:: text

   make top-gds-2.2 T22_INPUTS=2.0 T22_SRC=build/r2_2/src T22_LANE_DIR=build/r2_2/dfe_lane/pnr \
     T22_LANE_VIEW=dfe_lane_2_2

The reports, with the same variables, and the sign-off runs were:

.. code-block:: text

   make top-cts-trial-2.2 top-route-trial-2.2 top-vt-check-2.2 top-vt-check-bad-2.2 \
     top-lane-lag-2.2 top-nb-arrival-2.2 top-hold-classes-2.2 top-picture-final-2.2
   signoff run signoff/panaca_dfe_2_2.toml -j 6 --only logic,timing,layout,decks --out build/signoff/top-2-2-close-1
   signoff run signoff/panaca_dfe_2_2.toml -j 5 --record --out build/signoff/panaca_dfe_2_2.record1
   signoff run signoff/panaca_dfe_2_2.toml -j 6 --only power,ir,levels --record --out build/signoff/panaca_dfe_2_2.record2

The flow from synthesis to GDS took five minutes at four threads, and
gave the same final DEF (sha256 131eb28e) as a scratch run of the same
inputs. With the 2.0 sources and lane (``T22_INPUTS=2.0``) the same flow
gives the 2.1 top's final DEF byte for byte (sha256 0706b0e0), so every
difference below comes from the 2.2 netlist and lane views.

.. image:: top-2-2-close-1.png
   :width: 400

Exchange registers are green, capture registers yellow and output
registers teal, as in the 2.1 record.

Sign-off
--------

The first run judged the layout alone and passed 20 checks. Power and IR
drop failed there, because the source copy still held the 2.0 model and
bench, whose workload run fails on the 2.2 RTL:

.. code-block:: text

   ERROR power        0 of 1 items passed, 830 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: MISMATCH t=2554204 edge 2812: lane 1 out I 2132 Q 2008, model I 2136 Q 2008 (row captured at edge 2795)

The --record run followed with the 2.2 model and bench (main at 2e7b9be)
and passed every check but levels, with mutants at the two coef_log
survivors of 2.0 and 1.2:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail dfe_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL panaca_dfe_2_2 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The lane's own --record run (lane-2-2-close-1, SIGNOFF PASS) was copied
into build/signoff/dfe_lane_2_2.record2 after this run had started, and
every one of its 39 inputs has the checksum of this build's file. Run
alone afterwards, levels passed on it. That run also took the 2.2 lane's
11.18 mW for each lane in power and IR, where the --record run had the 2.0
lane's 10.31 mW:

.. code-block:: text

   PASS  power        5 of 5 items passed, 764 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=111.31

The 17 rows of panaca_dfe_2_2 in runs/signoff.csv come from these two
runs, power_mw from the second. The 6.96 mW of the rise is the eight
lanes' own (11.18 against 10.31 mW). The drop is 0.65% on VSS (4.5 mV at
the ADC capture) and 0.36% on VDD, against the top's share of 2.2%, and
with the lane's own 0.47% (run lane-2-2-close-1) the sum is 1.12%, under
the 3% per rail.

Sign-off's figures against the 2.1 top's (run top-2-1-close-1), slack in
ps:

============================== ============ ============
figure                         2.1          2.2
============================== ============ ============
setup SS, func                 0.0          0.0
setup TT, func                 +89.6        +94.5
setup FF, func                 +145.8       +150.7
setup SS, TT, FF, shift        over 4,300   over 4,300
hold SS, func and shift        +37.1        +37.3
hold TT, func and shift        +20.5        +20.5
hold FF, func and shift        +12.4        +12.4
ADC capture (SS, endpoint)     +12.7        +31.6
clock latency                  558.8        566.2
port skew                      72.5         76.3
signal wire                    348,631 um   345,932 um
own cells                      24,546       24,293
own cell area                  2,752.6 um2  2,710.4 um2
power (TT, workload)           104.52 mW    111.31 mW
static IR drop (VSS)           0.65%        0.65%
DRC (stock classes aside)      0            0
============================== ============ ============

Setup of 0.0 ps is again the lockup latch after lane 6's chain, which
borrows. The ADC capture endpoint is ``timing-endpoints-2.2`` on the
sign-off files (adc_valid into u_adc_capture.smp_valid[4] in both
releases).

Routing
-------

Global routing ended with 0 overflow in the router's table. Its own
summary line read 4 tracks short on 4 gcell edges (1 in 2.1), and the
tightest spine window rose from 116% to 117%:

.. code-block:: text

   [INFO GRT-9011] Tightest area (37.6, 127.7) (39.9, 130.0) um: 117% of what detailed routing can fill; 0.3% of the die is above 100%.

Detailed routing ended with 0 violations, and the ECO stage found no
failing endpoint on the routed database.

Clocks, lag and nb_data
-----------------------

The clk_smp trunk sizing took a BUFx8 this time (66.7 ps of mean lag at
the lane pins against the lane's 66.2 ps), where 2.1 took a BUFx6f. From
``top-lane-lag-2.2`` and ``top-nb-arrival-2.2`` on the final database, least
to most over the eight lanes in ps:

====== ===== ======= =============== ============== ==============
corner mode  clock   window          2.1            2.2
====== ===== ======= =============== ============== ==============
SS     func  clk_h   9.7 to 121.7    22.3 to 100.5  18.7 to 98.5
SS     func  clk_q   10.7 to 122.7   26.9 to 106.8  23.1 to 104.4
FF     func  clk_h   0.0 to 74.0     15.5 to 60.4   12.5 to 57.7
FF     func  clk_q   -0.5 to 73.5    17.8 to 62.9   14.7 to 61.9
====== ===== ======= =============== ============== ==============

The least spare is 9.0 ps (SS func clk_h, early end), against 10.6 ps in
2.1. The shift windows keep 14 ps or more. The least nb_data arrival after
the lane's mean clk_smp arrival is 63.3, 45.4 and 33.8 ps at SS, TT and FF,
at u_lane4/nb_data[10], against the lanes' -min of 40, 28 and 20 ps (2.1:
60.2, 43.5 and 31.8).

Threshold voltage and hold cells
--------------------------------

``top-vt-check-2.2`` passes, and its failing case fails as it must:

.. code-block:: text

   VT CHECK PASS: no SLVT cell on the 1487 cells of nb_data and nb_valid paths
   VT CHECK: _08945_ made INVx1_ASAP7_75t_SL for the failing case
   VT CHECK FAIL: 1 SLVT cells on nb_data or nb_valid paths: _08945_

SLVT rose from 0.9% to 3.0% of the top's own cells (735 of 24,293),
nearly all on the output class (652 of 1,149 cells, 17.6% in 2.1), whose
flat setup at SS fell from +52.1 to +39.1 ps (run checks-2-2-1).

``top-hold-classes-2.2`` counts 4,400 hold cells against 4,316 in 2.1:

.. code-block:: text

   class                                     cells  endpoints       need      floor
   snapshot, stage_data to s_i and s_q         653        224          0          0
   ADC capture                                 889        200         76         28
   cfg_bridge                                  635         98        194         77
   register files                              480        344        244        244
   lane pins                                     3         27          0          0
   scan inputs                                 973        958          6          4
   other                                       767        406         11          2
   all hold cells                             4400

What is open
------------

- Both --record runs used the bench of main at 2e7b9be. The later log-run
  reads of 5d1d986 change neither layout nor workload, but the final
  --record runs of both levels must be repeated on them.
- The flow ran with its inputs named, because the rules of the 2.2 source
  copy and lane were not in this clone. Once they are, ``make top-gds-2.2``
  should find every stamp current. This was not checked.
- The tightest spine window at global route is 117% against the plan's
  100%, listed in signoff/pending as spine_groute_2_2. The 2.1 outline and
  floorplan were kept, and no new attempt was made.
- Hold cells: 4,400 against a need of 531 and a floor of 355. No
  hold-cell recovery was run.
- Power and IR rest on the register files' typical-only views and the
  stated macro powers, and are estimates.
