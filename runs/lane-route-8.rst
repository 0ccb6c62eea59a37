Lane with the four-run lag, run 8
=================================

The lane with the lag and range of runs flat-route-1 to flat-route-4. The
routed repair round left two endpoints under its 9 ps margin, and the lane
kept +3.2 ps of hold at FF in shift, on scan_in into the first flop of
chain 1:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by scan_clk)
   Endpoint: u_regs.pref[0]$_DFFE_PP_ (scan_clk_q)
     53.00  194.41   inter-clock uncertainty
             3.17   slack (MET)

The same path in func is timed as a clk_smp port into a clk_q register,
with the 600 ps port budget and the crossing's setup uncertainty, which left
it +6.3 ps of setup at SS. Hold repair had no setup left to spend.

scan_in only reaches the SI pins of the chains' first flops, and in func
scan_en is 0, so no register takes it. The lane's equivalence check, run
with scan_en held at 0, proves this. The func constraints now drop the
setup check from scan_in and keep its hold check, as a clocked port needs.
In run lane-route-9 the lane keeps +11.6 ps of setup at SS and +11.0 ps of
hold at FF in its own extraction, with 2,181 hold buffers.
