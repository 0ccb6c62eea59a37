Checks run 2.0-1
================

The project checks of release 2.0 (``make check-2.0-layouts``, 32 steps in
eco/r2_0/checks/checks.mk) were built and tried before the final 2.0 top
existed. The runs below are trials on the layouts that stood: the 1.2
layouts, the closed 2.0 lane of run lane-2-0-close-1 with the 1.2 top, and
that lane with a 2.0 top still in work. None of them is the 2.0 result,
which needs the final 2.0 top and its sign-off run. The trial on the 1.2
layouts ran at commit e7b7fdf with the lane constraints of e3fd6d5 in the
2.0 copy, the other two at commit dacf487, and the phase steps of the last
again with the patch of commit 21a7902.

Each record under ``R20_CHECKS/records`` opens with the checksum of every
database, view and constraint file that its check read.

============ ========================================= =========================================
run          lane database                             top database
============ ========================================= =========================================
on 1.2       build/r1_2/dfe_lane/pnr (e5a1311fc9f5)    build/r1_2/panaca_dfe/pnr (7ebef015e524)
mixed        build/r2_0/dfe_lane/pnr (d43225c5f9c9)    build/r1_2/panaca_dfe/pnr (7ebef015e524)
top in work  build/r2_0/dfe_lane/pnr (d43225c5f9c9)    a copy of a 2.0 top in work (50dbde23ad85)
============ ========================================= =========================================

The commands were these, each with ``R20_CHECKS`` set to a folder of its
own:

.. code-block:: text

   make check-2.0-layouts R20_CHECK_LANE_PNR=build/r1_2/dfe_lane/pnr \
     R20_CHECK_TOP_PNR=build/r1_2/panaca_dfe/pnr R20_CHECK_LANE_VIEW=dfe_lane_1_2 \
     R20_VIEWS_SDC_NAME=dfe_lane_1_2 R20_CHECKS=build/r2_0/checks_on_1_2 ...
   make timing-lag-2.0 R20_CHECK_TOP_PNR=build/r1_2/panaca_dfe/pnr R20_CHECKS=build/r2_0/checks_mixed
   make check-2.0-layouts R20_CHECK_TOP_PNR=build/r2_0/trial_top/pnr R20_CHECKS=build/r2_0/checks_trial_top ...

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
- In shift it gives the func figures as well, whose least is 1.3 to 2.1 ps
  below the shift figures of nb-arrival-1 (FF 40.7 against 42.0 ps). That run took every register
  that scan_clk reaches, and the registers behind the clk_h and clk_q pins
  arrive earlier on the whole, because the lane's divided-clock trees are
  shorter. Its shift figures are therefore slightly optimistic, not on the
  safe side as its record says.
- The 2.0 lane's clk_smp tree is shorter, so with the 1.2 top every figure
  rises by 4 to 17 ps. Lane 4 keeps 24.7 ps above the FF -min.
- With the 2.0 top in work the least figure is FF 41.3, TT 54.9 and SS
  75.5 ps, again lane 4. The lane is the same as in the mixed run, so that
  top brings nb_data to lane 4 3.4 ps earlier at FF than the 1.2 top.

Divided clocks at the lane pins
-------------------------------

The lag part of the check is unchanged. With the 2.0 top in work it fails:

.. code-block:: text

   FAIL SS func clk_q: flat lag 37.8 to 128.7 ps (mean 80.9), constraints 10.7 to 122.7 ps
   FAIL TT func clk_q: flat lag 26.6 to 94.8 ps (mean 58.5), constraints 3.7 to 91.7 ps
   FAIL FF func clk_q: flat lag 20.4 to 75.2 ps (mean 45.6), constraints -0.5 to 73.5 ps

clk_q reaches the lane pins up to 6 ps later than the lane's pin_lag and
lag_range allow, which the lane constraints took from the 1.x layouts.
clk_h passes with 0.5 ps to spare at SS (121.2 against 121.7 ps). Either
the final top's clk_q trunk lands inside the range, or the lane
constraints take the 2.0 top's figures and the lane is timed again.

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

Figures of the top in work, for orientation only (SS func, flat): setup
0.0 ps on the borrowing lockup latch, hold +34.0 ps (FF +11.1 ps), clk_smp
skew 22.9 ps, insertion 492.5, 511.7 and 518.2 ps for clk_smp, clk_h and
clk_q, largest crossing difference 66.7 ps (clk_smp to clk_q), ADC capture
+103.6 ps and output +66.9 ps.

What the set does not cover
---------------------------

- timing-endpoints-2.0 and its failing case time the top from the
  database and Liberty list of its 2.0 sign-off run
  (build/signoff/panaca_dfe_2_0), which no run has made yet. They fail
  until then.
- The top's hand-off views read its final database, ``5_final.spef``,
  ``5_final.def`` and ``5_final.gds`` under build/r2_0/panaca_dfe/pnr.
- No ratio report of release 2.0 is committed, since no final 2.0 top
  exists. ``make ratio-report-doc-2.0`` writes doc/ratio_report_2_0.rst
  from the release run's layouts.
- The timed phase runs start from random states only and do not simulate
  scan mode, as in 1.2. The failing case of the estimator gate still delays
  the gate by 1.000 ns, which is 1.1 clk_smp cycles at 0.908 ns. It fails
  as it must.
