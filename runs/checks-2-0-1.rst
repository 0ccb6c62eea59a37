Checks run 2.0-1
================

The project checks of release 2.0 (``make check-2.0-layouts``, 32 steps in
eco/r2_0/checks/checks.mk) were built and tried before the final 2.0 top
existed. The runs below are trials on the layouts that stood: the 1.2
layouts, the closed 2.0 lane of run lane-2-0-close-1 with the 1.2 top, and
that lane with a 2.0 top still in work. Once the top was final (run
top-2-0-close-3, DEF sha256 da2bdf54b406) we ran the flat timing checks on
it. The whole set on the final layouts is the release run's, with the
top's own sign-off run for the endpoint steps. The trial on the 1.2
layouts ran at commit e7b7fdf with the lane constraints of e3fd6d5 in the
2.0 copy, the mixed run and the top in work at commit dacf487 (the phase
steps of the latter again with the patch of commit 21a7902), and the
close-3 checks at commit 7a8865f.

Each record under ``R20_CHECKS/records`` opens with the checksum of every
database, view and constraint file that its check read.

============ ========================================= =========================================
run          lane database                             top database
============ ========================================= =========================================
on 1.2       build/r1_2/dfe_lane/pnr (e5a1311fc9f5)    build/r1_2/panaca_dfe/pnr (7ebef015e524)
mixed        build/r2_0/dfe_lane/pnr (d43225c5f9c9)    build/r1_2/panaca_dfe/pnr (7ebef015e524)
top in work  build/r2_0/dfe_lane/pnr (d43225c5f9c9)    a copy of a 2.0 top in work (50dbde23ad85)
close-3      build/r2_0/dfe_lane/pnr (d43225c5f9c9)    a copy of the close-3 top (9ee42abfc9e9)
============ ========================================= =========================================

The commands were these, each with ``R20_CHECKS`` set to a folder of its
own:

.. code-block:: text

   make check-2.0-layouts R20_CHECK_LANE_PNR=build/r1_2/dfe_lane/pnr \
     R20_CHECK_TOP_PNR=build/r1_2/panaca_dfe/pnr R20_CHECK_LANE_VIEW=dfe_lane_1_2 \
     R20_VIEWS_SDC_NAME=dfe_lane_1_2 R20_CHECKS=build/r2_0/checks_on_1_2 ...
   make timing-lag-2.0 R20_CHECK_TOP_PNR=build/r1_2/panaca_dfe/pnr R20_CHECKS=build/r2_0/checks_mixed
   make check-2.0-layouts R20_CHECK_TOP_PNR=build/r2_0/trial_top/pnr R20_CHECKS=build/r2_0/checks_trial_top ...
   make -k timing-lag-2.0 timing-flat-2.0 timing-clocks-2.0 timing-ports-2.0 \
     R20_CHECK_TOP_PNR=build/r2_0/close3/pnr R20_CHECKS=build/r2_0/checks_close3

Least nb_data arrival
---------------------

The flat session now gives, for every lane, corner and mode, the least
arrival of nb_data and nb_valid at the lane's pins after the mean early
arrival of the lane's registers on the clock of its clk_smp pin. The lag
check reads ``nb_least_arrival`` from both lane constraints and fails a
lane whose figure is below that corner's -min. In shift the registers are
found by a walk from the lane's clk_smp pin, because scan_clk reaches every
register.

We count from the early side because the lane's hold analysis starts its
-min input delay at the early arrival of its reference register, the one
nearest the midway mean. On the 1.2 layouts that register's early arrival
and the early mean agree within 0.1 ps in every lane. The capture side is
covered by the lag check for the clk_h captures (u_lms.cap_*), and for the
29 clk_smp captures per lane (u_lms.lower_prior_* and the like) by the
common clock path, which reaches the lane pin at the same tap as the
launch. Each nb line also gives the midway mean, which reads about 20 ps
later at FF, so the same figure from the midway mean would be that much
smaller (lane 4 of the 1.2 layouts: 21.2 ps at FF func, 19.2 ps at FF
shift, 37.5 ps at SS func).

Figures in ps, least arrival less the lane's mean early register arrival.
Func and shift agree in every lane, so one column serves both.

========= ============ ============ ============ ========== ========== ==========
lane      SS, on 1.2   TT, on 1.2   FF, on 1.2   SS, mixed  TT, mixed  FF, mixed
========= ============ ============ ============ ========== ========== ==========
u_lane0   119.2        83.5         62.5         126.4      88.9       66.8
u_lane1   108.2        75.2         55.8         125.5      88.3       66.5
u_lane2   154.1        111.9        86.8         162.1      117.8      91.2
u_lane3   112.2        79.8         59.9         120.0      85.5       64.3
u_lane4   72.4         52.9         40.7         79.1       58.1       44.7
u_lane5   154.4        108.5        80.8         161.7      114.6      85.3
u_lane6   147.8        105.5        80.4         155.7      111.4      85.0
u_lane7   94.8         67.5         50.7         102.0      72.8       55.0
-min      40           28           20           40         28         20
========= ============ ============ ============ ========== ========== ==========

- On the 1.2 layouts the method gives the figures of run nb-arrival-1 in
  func (FF 40.7, TT 52.9, SS 72.4 ps, lane 4) to 0.1 ps.
- In shift it gives the func figures as well, whose least is 1.3 to 2.1
  ps below the shift figures of nb-arrival-1 (FF 40.7 against 42.0 ps).
  That run took every register that scan_clk reaches, and the registers
  behind the clk_h and clk_q pins arrive earlier on the whole, because the
  lane's divided-clock trees are shorter. Its shift figures are therefore
  slightly optimistic.
- The 2.0 lane's clk_smp tree is shorter, so with the 1.2 top every figure
  rises by 4 to 17 ps. Lane 4 keeps 24.7 ps above the FF -min.
- With the 2.0 top in work the least figure is FF 41.3, TT 54.9 and SS
  75.5 ps, again lane 4. The lane is the same as in the mixed run, so that
  top brings nb_data to lane 4 3.4 ps earlier at FF than the 1.2 top.

On the final top
----------------

All 60 lag and nb items pass on close-3, and so do flat timing,
the clock report and the port paths in every corner and mode. Func and
shift give the same nb figures.

========= ===== ===== =====
lane      SS    TT    FF
========= ===== ===== =====
u_lane0   106.6 73.9  54.5
u_lane1   147.4 106.3 81.5
u_lane2   143.0 103.0 79.0
u_lane3   97.9  68.6  51.1
u_lane4   76.1  55.0  41.4
u_lane5   157.8 111.5 83.5
u_lane6   147.2 105.0 78.9
u_lane7   85.9  61.1  46.0
-min      40    28    20
========= ===== ===== =====

The least figure is lane 4's, at nb_data[3], 21.4 ps above the FF -min.
From the midway mean it would read 22.5 ps at FF and 42.3 ps at SS.

Lag of the divided clocks at the lane pins, early to late over the eight
lanes, against the window of the lane constraints (ps):

====== ===== =========== ============= =========== =============
corner mode  clk_h       window        clk_q       window
====== ===== =========== ============= =========== =============
SS     func  17.9-105.8  9.7-121.7     24.8-113.7  10.7-122.7
SS     shift 6.1-107.4   -13.9-126.1   13.0-115.2  -12.8-127.2
TT     func  12.9-79.3   3.7-91.7      18.2-84.9   3.7-91.7
TT     shift 6.5-81.2    -10.9-95.1    11.8-86.7   -10.8-95.2
FF     func  10.4-64.3   0.0-74.0      14.7-68.7   -0.5-73.5
FF     shift 7.6-66.2    -9.2-76.8     11.9-70.6   -9.6-76.4
====== ===== =========== ============= =========== =============

The closest edge is clk_q at FF func, 4.8 ps inside the window's late end
(68.7 against 73.5 ps), then 5.8 ps at FF shift and 6.8 ps at TT func.

Other flat figures of close-3, beside those of the top in work (ps, SS
func unless named). Setup reads 0.0 on the lockup latch that borrows.

=========================================== ================== ==================
figure                                      top in work        close-3
=========================================== ================== ==================
setup, SS                                   0.0                0.0
hold, SS and FF                             +34.0, +11.1       +34.0, +11.1
skew of clk_smp, clk_h, clk_q               22.9, 31.8, 47.9   22.9, 54.8, 48.1
insertion at lane flops, same order         492.5, 511.7,      502.6, 504.9,
                                            518.2              512.2
largest crossing difference                 66.7               51.6
ADC capture and output setup                +103.6, +66.9      +102.2, +67.6
ADC capture hold, FF                        \-                 +22.8
=========================================== ================== ==================

Divided clocks at the lane pins
-------------------------------

The lag part of the check is unchanged. With the 2.0 top in work, before
close-3, it failed:

.. code-block:: text

   FAIL SS func clk_q: flat lag 37.8 to 128.7 ps (mean 80.9), constraints 10.7 to 122.7 ps
   FAIL TT func clk_q: flat lag 26.6 to 94.8 ps (mean 58.5), constraints 3.7 to 91.7 ps
   FAIL FF func clk_q: flat lag 20.4 to 75.2 ps (mean 45.6), constraints -0.5 to 73.5 ps

clk_q reaches the lane pins up to 6 ps later than the lane's pin_lag and
lag_range allow, which the lane constraints took from the 1.x layouts.
clk_h passed with 0.5 ps to spare at SS (121.2 against 121.7 ps). The
lane stayed as it was, and the close-3 top brought both clocks inside the
window, as the tables above give.

Trials of the whole set
-----------------------

============================ =========== ============ ===========================================
step                         on 1.2      top in work  note
============================ =========== ============ ===========================================
phase-2.0                    passed      passed       RTL, netlists, SS and FF delays, 0.908 ns
xprop-2.0                    passed      passed
scan-2.0                     passed      passed
timing-lag-2.0               passed      FAILED       clk_q lag, above
timing-flat-2.0              FAILED      passed       1.2: SS setup -418.7 ps at 0.908 ns
timing-clocks-2.0            passed      passed
timing-ports-2.0             FAILED      passed       1.2: output setup -45.8 ps (SS)
timing-ratio-2.0             FAILED      passed       1.2: 15 negative entries
timing-size-2.0              passed      passed       SLVT lane 13.7%, top 18.0%
ratio-report-doc-2.0         FAILED      passed       document written in both
timing-endpoints-2.0         FAILED      FAILED       no 2.0 sign-off run of the top
lms-loop-2.0                 passed      passed       12 runs, longest 23 cycles
lef-2.0                      passed      passed       400 of 400 pins kept
handoff-2.0                  passed      passed
handoff-check-2.0            passed      passed
regbus-arcs-2.0              passed      passed
each failing case (16)       15 passed   15 passed    timing-endpoints-bad-2.0 as above
============================ =========== ============ ===========================================

On the 1.2 layouts at 0.908 ns the set reads what review K3 and K4
predicted: clk_q to clk_h into u_lms.acc at -10.5 to -22.0 ps in every
lane, u_monitor.sat_count at -75.9 ps, and the output path at -45.8 ps.
It passed 26 of 32 steps there. With the 2.0 top in work it passed 29 of
32, after the fix below: timing-lag-2.0 and both endpoint steps failed.

The trial with the 2.0 top in work first failed phase-2.0 and
phase-bad-2.0 on every netlist run, because the 2.0 lane's synthesis
gives the log counter a synchronous reset (``u_log.count[0]$_SDFFE_PP0P_``)
and the phase bench named the 1.x flop. The 30-checks patch now names the
2.0 flop, and both steps passed on that top.

What the set does not cover
---------------------------

- timing-endpoints-2.0 and its failing case time the top from the
  database and Liberty list of its 2.0 sign-off run
  (build/signoff/panaca_dfe_2_0), which none of these runs had. They
  fail without it.
- The top's hand-off views read its final database, ``5_final.spef``,
  ``5_final.def`` and ``5_final.gds`` under build/r2_0/panaca_dfe/pnr.
- No ratio report of release 2.0 is committed here. ``make
  ratio-report-doc-2.0`` writes doc/ratio_report_2_0.rst from the release
  run's layouts, and that run names itself in it through R20_RUN.
- On close-3 we ran only the four flat timing steps. Phase, four-state,
  scan, hand-off, the LMS loop and the failing cases ran on the top in
  work. The close-3 netlist has the same names for the divider and reset
  registers that the benches reach, which we checked, and the lane is the
  same.
- The timed phase runs start from random states only and do not simulate
  scan mode, as in 1.2. The failing case of the estimator gate still delays
  the gate by 1.000 ns, which is 1.1 clk_smp cycles at 0.908 ns. It fails
  as it must.
