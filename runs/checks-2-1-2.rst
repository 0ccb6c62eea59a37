Checks run 2.1-2
================

Every project check of release 2.1 with its failing case, on the final 2.1
top of run top-2-1-close-1 and the signed-off 2.0 lane of run
lane-2-0-close-1. The top was built in this clone from main with ``make
top-gds-2.1`` (final DEF sha256 0706b0e0ae65, equal to the close-1 DEF),
and the set ran at commit dc80b0b:

.. code-block:: text

   make check-2.1-layouts R21_RUN=checks-2-1-2

The endpoint steps read a copy of the top's --record sign-off run of
close-1 (SIGNOFF PASS) in ``build/signoff/panaca_dfe_2_1``, whose layout
inputs name the same DEF. The GDS of this build is not byte for byte the
one that sign-off read: 1,188 of its 57,406,054 bytes differ, the first in
the library header's date record.

The set took 17 minutes 12 seconds at 4 jobs of one thread each, from an
empty result folder, and passed 34 of 34 steps. Phase took 6.8 minutes,
the endpoint sessions 2.7, the floorplan cases 2.2, and every other step
under a minute. The ratio report of this run is committed as
doc/ratio_report_2_1.rst.

Figures
-------

================================================ ================================ =============
figure                                           result                           limit
================================================ ================================ =============
flat setup, SS func                              0.0 ps (a lockup latch that      >= 0
                                                 borrows)
flat hold, FF and SS, both modes                 +11.1 and +34.0 ps               >= 0
top setup at flops and SRAMs (sign-off files)    +12.7 ps (SS func, ADC capture   >= 0
                                                 on adc_valid)
ADC capture, output (flat, SS func)              +15.4, +52.1 ps                  >= 0
ADC capture, output hold (flat, FF func)         +66.3, +61.2 ps                  >= 0
skew, SS func (clk_smp, clk_h, clk_q)            13.8, 64.5, 33.6 ps              <= 100
insertion at lane flops, SS func                 494.4, 496.4, 500.5 ps           600, 715
crossing difference, SS func                     57.5 ps (clk_smp to clk_h)       <= 100
skew in shift, SS                                13.8, 64.5, 33.6 ps              <= 100
crossing difference in shift, SS                 66.3 ps (clk_smp to clk_h)       <= 100
lag of clk_h and clk_q at the lane pins          inside every window, least       lane window
                                                 margin 10.6 ps (FF func clk_q,
                                                 late end)
least nb_data arrival, lane 4                    41.1 (FF), 54.9 (TT), 75.7 (SS)  -min 20, 28,
                                                                                  40
lane capture hold, nb paths                      +51.9 ps (FF func, u_lane4)      >= 0
lane capture hold, every data pin                +38.1 ps (FF func, u_lane7)      >= 0
lane capture hold, scan inputs                   +11.5 ps (FF, every lane)        >= 0
ratio report, SS and FF                          no negative entry
SLVT share, lane and top                         13.7%, 0.9%                      <= 28%
LMS loop, every bench run                        22 or 23 cycles                  <= 24
die area                                         243.0 x 268.38 um, 65,216.3 um2  <= 66,000
column pitch, channels                           62.208 um, 10.422 um             62.208, <= 12
M6 tracks free over every lane                   540 of 1611 (33.5%)              >= 1/3
pins against 2.0                                 542 pins, sides, ADC and output  equal
                                                 offsets and west order equal
routing layers                                   signals M1 to M7, M8 and M9      as limits
                                                 VDD and VSS only
throughput (sign-off goal, bench workload)       8.811 GS/s                       >= 8.8
================================================ ================================ =============

Phase after every reset on RTL and on the final netlists with the layout
delays of the top and of all eight lanes, the four-state reset, scan shift
through the 16 top chains and the lane's four, and the hand-off views
(GDS, LEF, netlist, Liberty and SPEF of each corner, constraints of each
mode, 22 views in ``build/handoff/r2_1``) with their checks passed as well.
Each of the 17 failing cases failed on its fault.

Throughput has no project step, because sign-off judges it. The figure
above is sign-off's bench_throughput_gsps from the close-1 run, against
the goal of the 2.1 limits.

Against 2.0
-----------

The shorter south strip shows at the ADC capture. Its flat setup at SS
went from +102.2 ps (checks-2-0-2) to +15.4 ps, and sign-off's own
endpoint figure from +102.7 to +12.7 ps, on adc_valid into the per-lane
valid registers. The output path went from +67.6 to +52.1 ps. The nb
figures and the flat hold moved by less than 1 ps, and the least lane
capture hold rose by up to 6 ps.
The least lag margin grew from 4.8 to 10.6 ps.

In shift, scan_clk reaches the lane flops 611.8 ps after its pin at SS
(596.8 ps in 2.0), against 494.4 ps for clk_smp in func. No limit applies,
because the insertion limits name the functional clocks, and the check
prints the figure without judging it.

What this does not show
-----------------------

- The failing cases of the lag, nb, port, clock, ratio and LMS loop checks
  are results files or logs of the 2.0 copy and read no layout, as in 2.0.
  The hand-off cases take the lane's views, and one the 2.1 top's
  abstract.
- The LMS loop check judges each run's worst lane. The bench prints no
  figure per lane.
- The endpoint steps read a copied sign-off folder. The release run's own
  sign-off of panaca_dfe_2_1 replaces it there.
- A hold recovery layout of the top may follow. These figures are those of
  close-1 alone.
