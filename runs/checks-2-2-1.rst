Checks run 2.2-1
================

Every project check of release 2.2 with its failing case, on the final 2.2
top of run top-2-2-close-1 (DEF sha256 131eb28e) and the 2.2 lane of run
lane-2-2-close-1 (DEF sha256 0f5a1563). The source copy's and the lane's
make rules were not yet in this clone, so the set ran at commit 062a5ac
with the 2.2 copy and lane build named directly, and without the two loop
steps, which need the 2.2 bench target:

.. code-block:: text

   make check-2.2-layouts T22_INPUTS=2.0 T22_SRC=build/r2_2/src T22_LANE_DIR=build/r2_2/dfe_lane/pnr \
     T22_LANE_VIEW=dfe_lane_2_2 R22_RUN=checks-2-2-1 R22_ENDPOINT_SIGNOFF=build/signoff/top-2-2-close-1 \
     R22_CHECK_STEPS="<every step but lms-loop-2.2 and lms-loop-bad-2.2>"

It passed 31 of 32 steps in about 20 minutes at 4 jobs. phase-2.2 failed
with no verdict, because its bench names each lane's log-tree leaf flop as
synthesis of the 2.0 lane called it:

.. code-block:: text

   build/r2_2/src/scripts/phase/phase_tb.sv:124: error: u_log.count[0]$_SDFFE_PP0P_ is not declared in the scope that the path reaches
   phase netlist from random state 1 FAILED, see build/r2_2/checks/phase/netlist_random_1.log

The 2.2 lane maps that flop with an enable and no synchronous reset
(``u_log.count[0]$_DFFE_PP_``). eco/r2_2/30-checks.patch names it so in
the 2.2 copy, and ``phase-2.2`` then passed alone (34 minutes at one job),
every RTL, netlist and timed run with PHASE PASS. phase-bad-2.2 had
already run on the mended bench in the set.

The LMS loop check ran by hand on the 2.2 bench: the 2.0 bench recipe on
the 2.2 copy (``make bench-2.0 R20_SRC=build/r2_2/src
R20_DIR=build/trial22/loop -o build/r2_2/src/applied``, 12 of 12 runs
passed), then the check's own command on its logs, and its failing case
with the workload run's figure raised to 25, which failed on that run
alone:

.. code-block:: text

   loop: longest 24 clk_smp cycles over 12 runs, 0 failed
   FAIL test=workload: LMS loop 25 clk_smp cycles (at most 24, and an update seen)

Figures
-------

================================================ ================================ =============
figure                                           result                           limit
================================================ ================================ =============
flat setup, SS func                              0.0 ps (a lockup latch that      >= 0
                                                 borrows)
flat hold, FF and SS, both modes                 +11.1 and +33.8 ps               >= 0
top setup at flops and SRAMs (sign-off files)    +31.6 ps (SS func, ADC capture   >= 0
                                                 on adc_valid)
ADC capture, output (flat, SS func)              +35.7, +39.1 ps                  >= 0
skew, SS func (clk_smp, clk_h, clk_q)            10.2, 65.5, 45.1 ps              <= 100
insertion at lane flops, SS func                 498.1, 498.0, 504.2 ps           600, 715
crossing difference, SS func                     64.0 ps (clk_smp to clk_h)       <= 100
skew in shift, SS                                10.2, 65.5, 45.2 ps              <= 100
crossing difference in shift, SS                 71.5 ps (clk_smp to clk_h)       <= 100
lag of clk_h and clk_q at the lane pins          inside every window, least       lane window
                                                 margin 8.9 ps (SS func clk_h,
                                                 early end)
least nb_data arrival, lane 4                    42.3 (FF), 56.0 (TT), 77.8 (SS)  -min 20, 28,
                                                                                  40
lane capture hold, nb paths                      +50.7 ps (FF shift, u_lane4)     >= 0
lane capture hold, every data pin                +35.6 ps (FF shift, u_lane2)     >= 0
lane capture hold, scan inputs                   +12.0 ps (FF, every lane)        >= 0
ratio report, SS and FF                          no negative entry
SLVT share, lane and top                         14.1%, 3.0%                      <= 28%
LMS loop, every bench run                        23 or 24 cycles                  <= 24
die area                                         243.0 x 268.38 um, 65,216.3 um2  <= 66,000
M6 tracks free over every lane                   540 of 1611 (33.5%)              >= 1/3
pins against 2.0                                 542 pins, sides, ADC and output  equal
                                                 offsets and west order equal
routing layers                                   signals M1 to M7, M8 and M9      as limits
                                                 VDD and VSS only
================================================ ================================ =============

The four-state reset, scan shift through the 16 top chains and the lane's
four, and the hand-off views (GDS, LEF, netlist, Liberty and SPEF of each
corner, constraints of each mode, in ``build/handoff/r2_2``) with their
checks passed as well. Each of the 17 failing cases failed on its fault.
The ratio report of this run is committed as doc/ratio_report_2_2.rst.

Against 2.1
-----------

Against run checks-2-1-2, the ADC capture gained 20 ps (flat +15.4 to
+35.7 ps) and the output path lost 13 ps (+52.1 to +39.1 ps), where setup
repair now put 652 of the 1,149 output cells on SLVT. The clk_q skew rose
from 33.6 to 45.1 ps and the clk_smp to clk_h crossing from 57.5 to
64.0 ps, both well under 100 ps. The least lag margin fell from 10.6 to
8.9 ps. The nb figures moved by about 1 ps and the flat hold by less.

What this does not show
-----------------------

- The endpoint steps read the layout-only sign-off run top-2-2-close-1,
  whose layout inputs name the same DEF as the --record run.
- The failing cases of the lag, nb, port, clock, ratio and LMS loop checks
  are results files or logs of the source copy and read no layout, as in
  2.1.
- The LMS loop check judges each run's worst lane, and the bench prints no
  figure per lane or per error set.
