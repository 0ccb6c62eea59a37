Checks run 2.0-2
================

Every project check of release 2.0 with its failing case, on the closed
2.0 lane (run lane-2-0-close-1) and the final 2.0 top (run
top-2-0-close-3, final DEF da2bdf54), both built from the committed
scripts, with the check set of commit 230413b (the ratio document was
written again at 5314280 with the run's name):

.. code-block:: text

   make check-2.0-layouts R20_ENDPOINT_SIGNOFF=build/signoff/panaca_dfe_2_0.record1
   make ratio-report-doc-2.0 R20_RUN=checks-2-0-2

The endpoint steps read the files of the top's --record sign-off run. The
set took 15 minutes 37 seconds and passed 32 of 32 steps. The ratio
report of this run is committed as the 2.0 ratio report.

Figures
-------

=========================================== ====================== ==========
figure                                      result                 limit
=========================================== ====================== ==========
flat setup, SS func                         0.0 ps (a lockup latch
                                            that borrows)          >= 0
flat hold, SS and FF, both modes            +34.0 and +11.1 ps     >= 0
skew clk_smp, clk_h, clk_q (SS)             22.9, 54.8, 48.1 ps    <= 100
insertion at lane flops (SS)                502.6, 504.9, 512.2 ps 600, 715
worst crossing difference (SS)              51.6 ps (clk_smp to    <= 100
                                            clk_q)
ratio report, SS and FF                     no negative entry
clk_q to clk_h into u_lms.acc, flat, SS     +142.0 to +154.8 ps
ADC capture, output (SS func)               +102.2, +67.6 ps       >= 0
ADC capture hold (FF func)                  +22.8 ps               >= 0
top setup at flops and SRAMs (SS func)      +102.7 ps              >= 0
lag of clk_h and clk_q at the lane pins     inside the lane's
                                            window in every corner
                                            and mode, least margin
                                            4.8 ps (FF func clk_q)
least nb_data arrival after the lane's      41.4 ps (FF), 55.0     -min 20,
mean clk_smp arrival, lane 4                (TT), 76.1 (SS)        28, 40
SLVT share, lane and top                    13.7%, 18.0%           <= 28%
LMS loop, every bench run                   22 or 23 cycles        <= 24
lane pins against 1.2                       400 of 400 kept
=========================================== ====================== ==========

Phase after every reset on RTL and the final netlists, four-state reset,
scan shift through every chain, the hand-off views and their checks, and
the register-bus arcs against the 1.0 views passed as well. Each of the
16 failing cases failed on its fault.

What this does not show
-----------------------

- The LMS loop check judges each run's worst lane against 24 cycles. It
  does not show the figure equal to 1.2's in every lane, because the
  locked bench prints only the worst lane.
- The least lag margin (4.8 ps) is under the 5 ps asked of the top.
- Power and IR of both levels rest on typical-only SRAM views and stated
  macro powers, and are estimates.
