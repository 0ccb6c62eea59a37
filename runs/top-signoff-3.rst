Top sign-off, run 3
===================

The third whole sign-off run of panaca_dfe, with --record, on the layout of
the second top route (the lane with its M5 pins clear of its straps, scan_clk
lagged into the divided roots). The lane's own whole run had passed on the
same GDS and RTL just before. The verdict:

.. code-block:: text

   SIGNOFF FAIL panaca_dfe (not signed off): 27 passed; failed: routing, levels; not applicable:
   frozen, antenna, rebuilt, faults, record

Both failures are pending rows that nothing failed under any more: the
route has no marker and the lane's level passes. Both rows are removed, and
the configuration now lists the top's lockup latches, so structure passes
as well. Nothing of the top stands in the pending list after this run.

==================== ============ ============ ============
figure               run 1        run 2        run 3
==================== ============ ============ ============
setup slack          0.0 ps       0.0 ps       0.0 ps
hold slack           +12.0 ps     +12.2 ps     +10.3 ps
router markers       5            5            0
DRC                  0            0            0
IR drop              0.76%        0.70%        0.85%
clock slew at TT     44.3 ps      31.3 ps      40.0 ps
largest port skew    \-           71.3 ps      24.8 ps
clk_smp port skew    \-           12.9 ps      13.4 ps
placed cells         23,365       23,557       24,563
cell area            2,602 um2    2,621 um2    2,699 um2
utilization          63.3%        63.3%        63.4%
power                85.8 mW      85.8 mW      85.8 mW
==================== ============ ============ ============

The largest port skew is that of scan_clk in shift (limit 500 ps). It fell
from 71 to 25 ps once the divided trees keep their func balance in shift.
The setup slack of 0.0 ps is the lockup latches after the lanes' chains,
which borrow time in func mode on scan paths. Utilization counts the lanes
and SRAMs as well as the top's cells over the core.

Not checked here
----------------

The project's flat timing of both levels still misses hold inside the
lanes, which stands in the pending list under flat_timing.

Run 4
-----

A fourth whole run, without --record, on the same layout and with the
pending rows removed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS panaca_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of run 3 (hold +10.3 ps at FF, setup 0.0 ps, no
router marker, no DRC marker, IR drop 0.85%).
