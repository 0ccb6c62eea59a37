Flat timing after the lane balance, run 2
=========================================

The lane of run lane-route-4, whose clk_h and clk_q trees are shorter than
its clk_smp tree by the top's lag at the pins, and the top routed on it
(top-route-3), timed flat as in run flat-route-1. The hold misses across
the lane boundary fell from 573 endpoints to 3 in func and from 578 to 5 in
shift.

======= ===== ============= ============= ============= =============
corner  mode  setup, run 1  hold, run 1   setup, run 2  hold, run 2
======= ===== ============= ============= ============= =============
SS      func  -0.0          -18.3         -0.0          +21.3
SS      shift +4203         -15.0         +4148         +19.6
FF      func  +196.2        -22.0         +164.0        -2.6
FF      shift +4427         -21.8         +4394         -3.6
======= ===== ============= ============= ============= =============

Slack in ps. The setup figure of -0.0 at SS is latch borrowing on scan
paths, which run setup-endpoints-1 takes apart.

The remaining misses run from clk_q registers into clk_h registers in lanes
1 and 5, such as the coefficient register into the estimator's gradient:

.. code-block:: text

   Startpoint: u_lane1/u_regs.pref[0]$_DFFE_PP_ (clk_q)
   Endpoint: u_lane1/u_lms.grad_gain_q[0]$_DFF_P_ (clk_h)
                         244.8  244.8   clock network delay (propagated)
                         293.7  293.7   clock network delay (propagated)
                         -10.6  293.1   clock reconvergence pessimism
                                 -2.6   slack (VIOLATED)

clk_h and clk_q leave the top on trunks of their own, so they differ by
lane and the top's derates act on both. The lane's constraints gave the
range of the lag only to crossings with clk_smp, so the lane saw clk_q and
clk_h aligned.

The lag at the lane pins also moved with the new top by up to 8 ps (clk_q
at SS, 69.3 to 61.3 ps), because the top's trees were balanced to the new
lane view. Its range stayed inside that of run flat-route-1.

Fix
---

The lane's constraints take the lags of this run and put the range on all
six crossings between the three clocks, keeping the wider range of runs
flat-route-1 and flat-route-2. The lane is routed again (lane-route-5) and
the top on it (top-route-4).
