Release run 2
=============

The release run of 1.1: one ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of commit 3095815, with ``build/`` linked to an empty folder
and the Makefile's defaults (SIGNOFF_CORES=8, four threads for synthesis
and layout). It rebuilt the 1.0 layouts, ran the lane ECO, signed off both
1.1 configurations and ran every project check on the 1.1 layouts. It took
68 minutes 7 seconds, while a ``make check`` with SIGNOFF_CORES=4 ran
beside it in another clone (56 minutes, 15 passed, 0 failed).

.. code-block:: text

   31 passed, 2 failed
   === signoff-top-1.1 FAILED
   FAIL  record       16 of 17 items passed
           fail power_mw: 95.004, recorded as 20.146 (within 0.403)
   === regbus-arcs-1.1 FAILED
   FAIL register-bus arcs: [Errno 2] No such file or directory: 'build/dfe_lane/pnr/dfe_lane.tt.lib'

Results
-------

- The 1.0 DEFs of both levels equal the release record (lane
  116ef8f5e4a4, top 315a827509bf), so the 1.0 layouts were rebuilt byte
  for byte. The 1.1 lane DEF equals that of run lane-eco-1 (e33c8d7702fd).
- dfe_lane_1_1: SIGNOFF PASS with --release, 30 checks passed, record
  included.
- panaca_dfe_1_1: every check passed but record. The recorded power of the
  top (run top-signoff-6) was 20.146 mW, the top's own, because that run's
  levels check read a partial lane run and left the lanes' power out. Here
  levels read the lane's passing run and added eight lanes of 9.357 mW,
  which gives 95.004 mW (1.0 recorded 86.207 mW the same way). The recorded
  figure was wrong, not the layout.
- regbus-arcs-1.1 failed because no step of the 1.1 list builds the 1.0
  lane's TT view, and the check had no rule that waits for it. It failed
  as a check must on a missing file. The check now depends on the 1.0
  views of every corner.
- Every other check and failing case passed: phase (8 minutes 23 seconds
  for the timed runs, four side by side), four-state reset, scan shift of
  4 lane and 16 top chains, lag, flat timing (hold +10.6 ps at FF and
  +33.5 ps at SS), clocks, ratio, size and Vt share, the top's endpoints
  (+71.9 ps at SS), hand-off views and their checks.

Follow-up in the same build
---------------------------

On the same clean build, with the one-line fix of the arc check:

- ``make regbus-arcs-1.1`` built the 1.0 TT view and passed at SS, TT and
  FF (no pin gains a clock).
- The top's 1.1 sign-off ran again twice, side by side (five jobs each,
  43 minutes): once with ``--record`` in an output folder of its own,
  which wrote the corrected power (95.004 mW) to runs/signoff.csv, and once
  with ``--release``, whose record check read that row at its end.

.. code-block:: text

   SIGNOFF PASS panaca_dfe_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record   (--record)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS panaca_dfe_1_1: 31 passed; not applicable: antenna, rebuilt, faults            (--release)

So both 1.1 configurations have SIGNOFF PASS with --release on layouts
rebuilt from a clean clone, and every project check passes on them, but
not all in one ``make signoff`` run. A repeat of the whole clean run on the
commit that holds the corrected record and the fixed arc check has not
been made yet.
