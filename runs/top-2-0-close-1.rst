Top closure of release 2.0, run 1
=================================

The 2.0 top at 0.908 ns on the first set of 2.0 lane views (the lane trial
layout with its nb_data hold buffers), with SLVT given by name to the
exchange repeater chains and the divider fanout, the nb_data and nb_valid
paths held at LVT, and the new stages from the routed database to GDS. Run
at commit f9f4740 (the layout is the same at af6ba16) with the lane views
copied into ``build/r2_0/dfe_lane/pnr``:

.. code-block:: text

   make top-cts-2.0 top-cts-trial-2.0 top-groute-2.0 top-groute-trial-2.0 top-route-2.0 \
     top-route-trial-2.0 top-eco-2.0 top-final-2.0 top-gds-2.0 top-vt-check-2.0 \
     top-vt-check-bad-2.0 top-picture-final-2.0

Placement, clock tree and routing took under three minutes at four
threads, and a second run from the placement gave the same final DEF.

SLVT by name
------------

The first clock tree stage on these views, with the trial's repair (SLVT
open to setup repair at a 10 ps margin), left 18.4% of the top's cells
SLVT. The repair sizes every cell together once any endpoint is within
its margin, and the borrowing lockup latch after lane 0's chain always is.
It put SLVT on 8 of the 8 cells of the worst nb_data path, which is what
review L1 rules out:

.. code-block:: text

   lane pin (nb_data)   361.6   672   0  u_out_stage.out_data[80]  u_lane3/nb_data[24]   8  208.7  200.1  29.6  2  8

The stage now works as follows.

- Setup repair runs with the cells of every nb_data and nb_valid path
  held (and the named SLVT cells, once they exist). Their nets stay free,
  so repair can split a chain that the output path shares with nb_data.
- After setup repair a scripted step (``flow/top_2_0/vt_swap.tcl``) gives
  SLVT to every logic cell between the exchange registers and the lanes'
  xi_data pins and to the divider count's repeater tree and decode gates.
  It leaves hold buffers and nb_data cells out, and sets any SLVT cell on
  an nb_data path back to LVT (81 here, 7 of them from synthesis, the rest
  left by repair on split chains). It swapped 1,860 exchange and 15
  divider cells. It runs again after slew repair on global routes, which
  sizes swapped cells back to LVT and adds repeaters: 2,356 more cells.
- Hold repair follows on LVT.

Held cells alone were not enough: with nets held as well, the output path
(whose first inverter and repeaters are shared with nb_data) came to
+4.8 ps after the tree, against +56.1 ps with nets free.

``make top-vt-check-2.0`` reports the share per class on the final
database and fails if any nb_data or nb_valid cell is SLVT;
``top-vt-check-bad-2.0`` gives one such cell its SLVT twin and must fail:

.. code-block:: text

   VT CHECK PASS: no SLVT cell on the 1631 cells of nb_data and nb_valid paths
   VT CHECK: _08938_ made INVx1_ASAP7_75t_SL for the failing case
   VT CHECK FAIL: 1 SLVT cells on nb_data or nb_valid paths: _08938_

================================ ========= ======== =======
class (final database)           cells     SLVT     share
================================ ========= ======== =======
nb_data, nb_valid                1,631     0        0.0%
exchange, top to lane            3,180     3,180    100.0%
exchange, lane to top            586       6        1.0%
divider fanout                   61        52       85.2%
ADC capture                      1,032     87       8.4%
output                           1,253     699      55.8%
top, all own cells               22,807    4,097    18.0%
================================ ========= ======== =======

The exchange class holds far more cells than review L2 estimated (2 to 4
points of SLVT): slew repair on global routes adds about 1,000 repeaters
to the chains, so the swap alone takes 13.9 points.

Routed timing
-------------

The ECO stage (``top-eco-2.0``) found no failing endpoint on the routed
database below -0.05 ps and wrote it unchanged. SS setup on extracted
wires, from the trial report of the routed stage:

======================== ======== =============================
class                    slack    endpoint
======================== ======== =============================
ADC capture              +111.0   u_adc_capture.smp_valid[7]
output                   +41.4    out_data[60]
fanout (divider)         +134.8   u_corr_engine.stage_data[91]
exchange, top to lane    +194.3   u_lane7/xi_data[2]
nb_data                  +225.5   u_lane3/nb_data[13]
exchange, lane to top    +360.4   u_xchg.exchange[186]
======================== ======== =============================

Setup reads -0.0 ps at SS on the borrowing lockup latch, as in 1.x. FF
hold is +10.8 ps (u_xchg.exchange[103]/SI, shift).

Sign-off
--------

``signoff run signoff/panaca_dfe_2_0.toml -j 4 -D layouts=build/snap/close1
--only`` with every check but drc, on a copy of the final files, out to
``build/signoff/panaca_dfe_2_0.close1``. It was stopped after 52
minutes, once the second set of lane views had replaced these, to keep to
two jobs. Every check that finished passed but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2139 s
   FAIL  clocks       18 of 19 items passed, 2679 s
           fail port_skew/func/SS/clk_h: 0.095207 ns (at most 0.0908), u_clk_rst.lane_rst_h[4]$_DFF_P_/CLK at 0.4746, mean 0.3794; 2 of 6 port registers over
   PASS  bench        17 of 17 items passed, 3118 s

Lock, size, structure, design, frozen, grid, lvs, placement, crossings,
parasitics, electrical, corners, macros, power, routing, equiv,
constrained, exceptions, sdc, rtl and coverage also passed. The port skew
miss comes from scan_out ports that six lane_rst_h registers drive: the
mean of clk_h counts the eight lockup latches at the lane taps (about
297 ps) with the eight lane_rst_h registers (442 to 475 ps). Run
top-2-0-close-3 mends it.

From sign-off's own reports at SS in func: ADC capture +106.7 ps
(u_adc_capture.smp_valid[6]) and output +81.8 ps (out_data[60]), against
+111.0 and +41.4 ps in the flow's report. Run top-2-0-close-3 explains the
difference.

Not checked
-----------

- Mutants, gatesim, ir, levels, goals, faults and record did not run, and
  no drc ran.
- The lane views were the trial lane's, so nothing here stands for the
  final top.
