Lane sign-off, run 3
====================

The whole sign-off of the lane of run lane-route-9 (outline fixed, shift
timed per clock pin, lag from four routed tops, scan_in without a setup
check in func). It ended SIGNOFF FAIL with 27 checks passed and one failed,
with +13.5 ps of setup and +11.2 ps of hold. The sdc, goals and record
faults of run lane-signoff-2 were gone.

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
     fail crossings/func: clk_smp to clk_h: no bound on the paths to u_reset.h_stage[1]$_DFF_P_/SI;
          clk_smp to clk_q: no bound on the paths to u_regs.pref[0]$_DFFE_PP_/SI

The setup false path from scan_in left its paths into the first clk_h and
clk_q flops of two chains without any bound, and every crossing needs one.

Fix
---

A bound of one clk_smp period with ``set_max_delay -ignore_clock_latency``
was tried first (lane-route-10). The layout flow's own constraint check
then found three endpoints unconstrained and stopped the tree stage, so it
was not kept. The func constraints now give scan_in a setup multicycle of 2
at the capture clock and keep the hold check on its edge. A first try with
the hold multicycle on the launch clock (lane-route-11) moved the hold
check three clk_smp periods and read -3,044 ps; with both at the capture
clock (lane-route-12) the lane keeps +24.6 ps of setup at SS and +11.6 ps
of hold at FF in its own extraction.
