Hold-cell trial 1 of the 2.1 top
================================

The release layout of 2.1 (run top-2-1-close-1) holds 4,316 hold cells,
where its final paths need 677 and the class floors come to 392. This
trial runs the 2.1 flow again from the clock tree stage on, on the same
placement, with hold repaired where its wires are right and with a margin
taken from the measured gap to sign-off. It is a trial, not the release
layout: flow/top_2_1 is unchanged, and ``make top-gds-2.1`` reruns nothing
and still gives the final DEF 0706b0e0.

The trial was run at commit 548092e, and the counts by stage and the power
were added at the commit of this record:

.. code-block:: text

   make hold-gap-2.1
   make hold-trial-gds-2.1 hold-trial-cts-2.1 hold-trial-route-2.1 hold-trial-nb-lag-2.1 \
     hold-trial-classes-2.1 hold-trial-picture-2.1
   signoff run signoff/panaca_dfe_2_1.toml -D layouts=build/r2_1/hold_1 -j 4 --out build/signoff/top-2-1-hold-1
   make hold-stage-counts-2.1 hold-trial-power-2.1

The patch is eco/r2_1/hold/trial-1.patch, applied by ``eco/r2_1/hold/hold.mk``
to a copy of flow/top_2_1 in build/r2_1/hold_1/flow. The stages from the
clock tree on took about two and a half minutes at four threads, reports
included. The final DEF is d3baefdd.

.. image:: top-2-1-hold-1.png
   :width: 400

Where the cells came from
-------------------------

We counted the hold cells of the close-1 databases after each stage, by
the class of the endpoints that they feed (``hold-stage-counts-2.1``, with
the classes of ``top-hold-classes-2.1``), and timed every endpoint before
and after each hold repair in a copy of the stage scripts.

=========================== ======= ======= ======= =======
class                       3_cts   groute  route   need
=========================== ======= ======= ======= =======
snapshot                    447     449     449     0
ADC capture                 90      731     859     66
cfg_bridge                  424     673     758     325
register files              387     464     499     252
scan inputs                 1,004   1,037   1,064   19
other                       74      645     686     15
all                         2,426   4,000   4,316
=========================== ======= ======= ======= =======

- The clock tree stage repaired hold on placement wires with a 15 ps
  margin and put 2,376 cells in. The repairs on global routes then resize
  about 2,200 cells and add about 3,900 repeaters, so many of those cells
  stand on paths that changed afterwards.
- The scan stitching paths (Q to the next SI) sit 10 to 15 ps above their
  hold check at FF, with the 10 ps hold uncertainty already counted. Of
  4,077 such endpoints 2,078 read under 15 ps before the first repair, and
  only 222 under 10 ps. The 15 ps margin gave about 1,000 of them a cell.
- On global routes 84 endpoints were under the 10 ps margin, and the hold
  repair added 1,455 cells. The router's hold repair also keeps slack in
  hand at endpoints that already meet the margin, a guard for coupling and
  variation that sign-off does not model. Most ADC capture and "other"
  cells came from that. ADC capture endpoints at 0 ps in shift went to
  about 55 ps in one repair.
- On extracted wires no endpoint was under the margin, and 316 cells went
  to the same guard (407 endpoints).
- The corner mixing was looked for and not found. On the final database a
  session with SS and FF loaded read the FF and the SS hold slack of every
  class within 0.1 ps of a session with one corner (``make hold-gap-2.1``),
  so the divided clocks took the right corner's latency in this flow.
- The cfg_bridge need is the clk_cfg alignment in shift, which this trial
  does not change (see below).

The gap of each stage's view to sign-off's own hold slack on the close-1
layout, in ps (stage less sign-off, at FF, both modes), from
build/r2_1/hold_gap/gap_ff.rpt. "Near" counts the endpoints that sign-off
puts within 40 ps of their limit, where a margin matters:

=================== =========== =========== =========== ===============
wires               class means least       most        near, most
=================== =========== =========== =========== ===============
placement           -7.0 to     -53.7       +31.5       +8.7
                    +16.5
global routes       -7.3 to     -46.9       +23.2       +7.1
                    +8.8
extracted           -3.9 to     -39.2       +8.4        +4.7
                    +2.9
=================== =========== =========== =========== ===============

On extracted wires the stage reads at most 4.7 ps better than sign-off
near the limit (register file write data), and at SS at most 1.3 ps.

The trial
---------

The patch makes four changes, all in hold repair:

- The clock tree stage repairs no hold. Only the misses that its setup
  repair mends on its own remain (50 cells, as in close-1).
- The global-route stage repairs misses alone, to 0 ps.
- The route stage repairs to 6 ps on extracted wires, the 4.7 ps gap
  rounded up with 1 ps for the new routes. The ECO stage uses the same
  margin.
- Every stage repairs only endpoints under its margin, through the hook
  tools/hold_repair.tcl, so that no cell goes to an endpoint that already
  meets it.

Results
-------

Figures from the trial reports, ``hold-trial-nb-lag-2.1`` and the trial's
sign-off run, against close-1's. Slack in ps.

================================ ============= =============
figure                           close-1       hold-1
================================ ============= =============
hold cells                       4,316         1,509
own cells                        24,546        21,819
cell area                        2,752.6 um2   2,518.6 um2
SLVT share                       0.9% (212)    0.3% (75)
hold FF, routed trial report     +12.4         +6.2
hold SS, routed trial report     +37.2         +19.2
hold SS, TT, FF, sign-off        +37.1, +20.5, +15.2, +12.0,
                                 +12.4         +5.4
setup SS, TT, FF, sign-off       0.0, +89.6,   0.0, +89.7,
                                 +145.8        +145.8
ADC capture setup, SS, sign-off  +12.7         +75.8
output setup, SS, sign-off       +100.7        +68.8
least nb_data arrival, SS,       60.2, 43.5,   59.0, 41.5,
TT, FF                           31.8          30.1
least lag spare                  10.6          9.7
global route, tightest window    116%          115%
detailed route violations        0             0
signal wire                      348,631 um    345,325 um
hold-cell power (TT)             0.82 mW       0.22 mW
own-cell power (TT)              10.41 mW      9.80 mW
power with lanes and files       104.52 mW     103.91 mW
static IR drop                   0.65%         0.57%
================================ ============= =============

Setup of 0.0 ps is the lockup latch that borrows, as in close-1. The ADC
capture gets back most of what 2.1 lost against 2.0 (+102.7 ps), because
its paths no longer carry hold cells that sit far above their need. The
output path keeps less slack because setup repair now stops at its margin
with fewer SLVT cells (54 on the output class against 193). The least lag
spare is at FF, func, clk_q (18.0 to 63.8 ps against the window -0.5 to
73.5 ps), and every lag and nb_data figure stays inside the lanes' window
and above their -min of 40, 28 and 20 ps. The nb_data least arrival is at
u_lane7/nb_data[39] in both modes.

The trial reports show the stages as intended. After the clock tree, FF
hold is -18.7 ps in func and -50.8 ps in shift, since nothing repairs it
there. On global routes, timed one corner at a time, FF hold is +0.4 ps in
func and -4.0 ps in shift. On extracted wires it is +6.2 ps at FF and
+19.2 ps at SS. Sign-off read +5.4 ps at FF, 0.8 ps under the routed
stage, inside the 4.7 ps gap that the margin allows for.

Hold cells by class on the final database (``hold-trial-classes-2.1``),
with need and floor counted as in ``top-hold-classes-2.1``:

.. code-block:: text

   class                                     cells  endpoints       need      floor
   snapshot, stage_data to s_i and s_q         302        151          0          0
   ADC capture                                 347        121         59         25
   cfg_bridge                                  463         92        346         89
   register files                              338        162        200        200
   lane pins                                     0          0          0          0
   scan inputs                                  36         23         19         12
   other                                        23         73         22          2
   all hold cells                             1509

Of the 1,509 cells, 50 came from the clock tree stage's setup repair, about
960 from the repair of design rules on global routes, which also mends the
hold misses that it finds, 426 from the hold repair there and 70 from the
route stage.

Sign-off
--------

Run top-2-1-hold-1 (72 minutes at -j 4) passed every check but record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2185 s
   PASS  drc          3 of 3 items passed, 4299 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 2518.6, recorded as 2752.6 (within 55.1)
   SIGNOFF FAIL panaca_dfe_2_1 (not signed off): 30 passed; failed: record; not applicable: antenna,
     rebuilt, faults

The record check compares the run with the rows of runs/signoff.csv, which
hold the release layout's figures, and the trial has 234 um2 less cell
area. Every other recorded figure was within its tolerance. The trial is
therefore not signed off. A layout built this way would need its own
--record run to become the release.

What is left and what was not checked
-------------------------------------

The trial leaves 1,509 cells against a need of 646 and a floor of 328.
By stage, 50 came from the clock tree stage, 1,389 from the global-route
stage and 70 from the route stage.

- On global routes the repair of design rules comes first, and it mends
  every hold miss that it finds as well, with no option of the flow's
  commands to turn that off. With the clock tree stage no longer
  repairing, about 960 of the 1,439 cells on global routes came from it.
  Its cells for the snapshot are 2 at each of 151 endpoints, put in against
  misses at SS that global-route wires read. On the routed layout the
  worst snapshot endpoint at SS, u_corr_engine.s_i[58], meets hold by
  +15.2 ps at sign-off with no cell on its path. A scratch run that
  repaired the misses ahead of that repair, on the trial's tree database,
  ended global routing with 1,949 cells against the trial's 1,439 (603
  endpoints missed before the long nets were buffered), so the trial keeps
  the order of close-1.
- ADC capture keeps 347 cells against a need of 59. At FF in shift its
  slack at sign-off is +18.7 ps at least and +33.4 ps in the median, so
  most endpoints hold one to three cells more than they need. They went in
  on global routes, as above.
- cfg_bridge (463 cells, need 346, floor 89) is the clk_cfg alignment in
  shift, which this trial does not change. The bridge's registers stand 55
  to 70 ps after the reg_hub clk_q registers that feed cfg_rdata. In shift
  the cfg_* inputs take a -min input delay of 0 from the mean scan_clk
  register arrival (51 bridge endpoints), and the bridge drives 17 reg_hub
  registers. Moving the bridge earlier by that lag would move the need
  onto those endpoints, so we left it and did not run a second trial.
- Register files hold 338 cells against a floor of 200, which is their
  50 ps hold time. The 138 cells above it were not traced.
- Need and floor are counted at FF alone. The snapshot binds at SS, where
  the 5% derates act on about 1.7 times the unshared clock latency, so its
  FF need of 0 says nothing of SS.
- The flat checks of the 2.1 set (flat timing, clock and phase reports,
  ratio report, scan, four-state reset, port paths, floorplan and pin
  checks) were not run on this layout, nor were the hand-off views built.
- The timing before and after each hold repair came from copies of the
  stage scripts in build/r2_1/hold_exp, with the slack of every endpoint
  written out around each repair, which are not committed. The figures
  from them are those on the scan stitching paths, the 84 endpoints and
  the ADC capture endpoint in "Where the cells came from", the 960 cells
  of the design-rule repair and the scratch run with the misses repaired
  ahead of it.
