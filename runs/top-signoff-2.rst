Top sign-off, run 2
===================

The second whole sign-off run of panaca_dfe, with --record, on the layout
of the first top route after its last changes: the trunks keep to M5 and M6
by the clock layer range, the tree is built without a skew bound, and the
ECO after detailed routing is a repair round on extracted wires with the
touched nets routed again. The lane's abstract, views and GDS are those of
its routed run. The verdict:

.. code-block:: text

   SIGNOFF FAIL panaca_dfe (not signed off): 25 passed; failed: gatesim, record; open: structure,
   routing, levels; not applicable: frozen, antenna, rebuilt, faults

Both failures are pending rows under which nothing failed any more: gatesim
now passes all 22 runs on both netlists, since the bench holds the design's
assertions until the power-up sequence ends, and this run recorded the
top's figures in runs/signoff.csv. Both rows are removed.

==================== ============ ============
figure               run 1        run 2
==================== ============ ============
setup slack          0.0 ps       0.0 ps
hold slack           +12.0 ps     +12.2 ps
IR drop              0.76%        0.70%
DRC                  0            0
router markers       5            5
clock slew at TT     44.3 ps      31.3 ps
clk_smp port skew    \-           12.9 ps
placed cells         23,365       23,557
cell area            2,602 um2    2,621 um2
power                85.8 mW      85.8 mW
==================== ============ ============

The port skew limit for clk_smp is 50 ps (5% of its period). The scan_clk
figure of 71.3 ps, against 500 ps, is the largest of the run.

Open items
----------

- structure: the 49 lockup latches of the top's chains still need an
  [[allow]] entry in the top's configuration, as the lane's configuration
  now has for its own.
- routing: the five M6 shorts at xi_data[38] and xi_data[40] of the north
  lanes stand until the lane's pins move off its strap, which the lane's
  pin placement now does. The top is routed again on that abstract.
- levels: the lane's whole run still says FAIL.
