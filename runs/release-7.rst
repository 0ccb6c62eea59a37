Release 1.2 rebuild with the new step list, run 7
=================================================

``make signoff`` (release 1.2, without --release) on a fresh clone of
commit 48ab198, with ``build/`` linked to an empty folder, an empty HOME,
the environment cleared but for PATH and the Makefile's defaults, at the
lowest priority. It checks that release 1.2 still builds and signs off once
the 2.0 files are in the tree and the frozen releases' checks
(``make check-frozen``) have joined the step list, 72 steps in all.

- The 1.0 DEFs and the 1.1 lane DEF and LEF were rebuilt and matched their
  release-record checksums (release-1.0-rebuilt, release-1.1-rebuilt).
- The 1.1 and 1.2 ECOs, their proofs and every failing case passed, and
  so did the count_seen proof and its failing case.
- ``SIGNOFF PASS dfe_lane_1_2: 29 passed`` and ``SIGNOFF PASS
  panaca_dfe_1_2: 30 passed``. Lock reads N/A in a clone outside the
  project's own folder, so each has one check fewer than release-6.
- Every 1.2 project check and its failing case passed.
- Every step of ``make check-frozen`` passed: the function sign-offs of
  1.0, 1.1 and 1.2, the bench from random starts and the bench cases of
  each, and the 1.0 lane placement with its floorplan check, proof and
  early sign-off of both levels.

All 72 steps passed (``72 passed, 0 failed``) in 8,649 s (144 minutes).
The run shared the machine with a CI run for its first 6 minutes, so the
time is an upper figure. It was not a --release run, so the release bars
and the record check were not judged here (release-6 judged them on the
same 1.2 layouts).
