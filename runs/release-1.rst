Release run 1
=============

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` run from a
fresh clone of commit 8839b47, with ``build/`` linked to an empty folder.
It rebuilt both levels from the committed files (synthesis, layout, views),
ran each level's whole sign-off with the release bars, and then every
project check with its failing case. It took 63 minutes 45 seconds.

The rebuilt layouts are byte for byte those of runs lane-route-12 and
top-route-7 (5_final.def sha256 116ef8f5e4a4 for the lane, 315a827509bf
for the top), so every figure recorded on them holds for the release.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dfe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS panaca_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   25 passed, 0 failed

================ ====== ================ ====== ================= ======
step             result step             result step              result
================ ====== ================ ====== ================= ======
signoff-lane     pass   timing-ratio     pass   scan-bad          pass
signoff-top      pass   timing-size      pass   timing-lag-bad    pass
phase            pass   ratio-report     pass   timing-flat-bad   pass
xprop            pass   timing-endpoints pass   timing-clocks-bad pass
scan             pass   handoff          pass   timing-ratio-bad  pass
timing-lag       pass   handoff-check    pass   timing-size-bad   pass
timing-flat      pass   phase-bad        pass   ratio-report-bad  pass
timing-clocks    pass   xprop-bad        pass   timing-endpoints- pass
                                                bad
\                \      \                \      handoff-check-bad pass
================ ====== ================ ====== ================= ======

A failing-case step passes when its check fails on the bad input, as it
must.

Figures
-------

Sign-off, in ps unless stated:

================= ========= ========= ========= ========= ========= =========
figure            func SS   func TT   func FF   shift SS  shift TT  shift FF
================= ========= ========= ========= ========= ========= =========
lane setup        +24.9     \-        \-        \-        \-        \-
lane hold         \-        \-        +9.9      \-        \-        +9.9
top setup         0.0       +59.3     +150.7    +4134     +4291     +4382
top hold          +32.8     +17.6     +10.3     +32.8     +17.6     +10.3
top setup at      +71.9     +210.1    +280.2    +4370     +4496     +4557
flops and SRAMs
flat setup        -0.0      +47.0     +142.0    +4114     +4278     +4372
flat hold         +33.5     +18.0     +10.6     +33.5     +18.0     +10.6
================= ========= ========= ========= ========= ========= =========

The lane's figures are its worst over every mode and corner. The top's
setup of 0.0 ps at SS, and the flat -0.0 ps, are lockup latches that
borrow on scan paths in func. At SS five latches borrow, up to 98.7 ps
(scan_lockup_lane_9, after u_lane4's chain), and the paths that leave them
keep +464 to +492 ps. The top's own worst flop endpoint at SS is
u_clk_rst.lane_rst_h[6] SI, +71.9 ps (``make timing-endpoints``).

Other figures: IR drop 0.39% in the lane and 1.13% at the top, power 8.4 mW
per lane and 86.2 mW for the macro on the bench's workload, 13,641 and
7,575 synthesized cells and 116,659 over all levels, die areas 5,341.2 and
74,463.0 um2, no DRC marker and no router violation at either level, mutant
kills 93% at both levels (control mutants 95% and 100%), line coverage
100% at both levels and branch coverage 100% and 99.6%.
