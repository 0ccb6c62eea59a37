Top sign-off, run 4
===================

The fourth whole sign-off run of panaca_dfe, on the same layout as run 3
(the second top route), after the two pending rows that nothing failed under
had been removed. The lane's own whole run had passed on the same GDS and
RTL. The verdict was SIGNOFF PASS for panaca_dfe, with no pending row of the
top left.

==================== ============
figure               run 4
==================== ============
setup slack          0.0 ps
hold slack           +10.3 ps
IR drop              0.85%
router markers       0
placed cells         24,563
power                85.8 mW
==================== ============

Not checked here: the project's flat timing of both levels, which still
misses hold inside the lanes (record flat-route-1, pending row flat_timing).
