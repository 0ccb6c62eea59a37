Lane with the top's clock arrival, run 3
========================================

The first lane run with the divided clocks' lag at the lane pins in its
constraints (source latency from the flat timing of run flat-route-1) and
one insertion target of 250 ps for all three clocks, counted from clk_smp at
the pin. The trees came out as planned. At SS the clk_h and clk_q trees
ended 66 and 69 ps shorter than the clk_smp tree, which is the lag itself.

The routed lane missed hold by 132.5 ps in shift at SS, on scan_in into the
first flop of each chain, and setup by 0.6 ps in func. It held 2,909 hold
buffers against 989 in lane-route-2.

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by scan_clk)
   Endpoint: u_regs.pref[6]$_DFFE_PP_
   Mode: ss_shift
      0.00    0.00   clock network delay (propagated)
      0.00    0.00 ^ input external delay
    250.79  250.79   clock network delay (propagated)
           -132.51   slack (VIOLATED)

Cause
-----

The launch clock of the port reads 0 ps, so the port budget counted from the
ideal clock, not from the registers' mean arrival. The flow now reads each
corner's func and shift constraints into modes of their own. Stages after
the tree read them one scene at a time, and the shift constraints were read
before any shift scene existed. Their mean arrival then found no register
of scan_clk and fell back to the clock alone. Hold repair padded every
scan_in path to the 250 ps tree.

Fix
---

The stages read each mode's constraints a second time once all scenes
exist, as the tree stage already did. Run lane-route-4 gave +5.7 ps of setup
at SS and +8.7 ps of hold at FF with 1,135 hold buffers.
