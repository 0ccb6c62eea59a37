CI run 5
========

``.ci/run`` on a fresh clone of commit a1318f9, with no HOME and a plain
empty ``build/`` folder, on the 2.2 set with the failing case of the top
read edge (run read-edge-1), 16 steps in all. No other run shared the
machine, and CI took its default thread counts (``SIGNOFF_CORES=12``,
``SYNTH_THREADS=8``, ``PNR_THREADS=8``, ``EQUIV_THREADS=8``).

.. code-block:: text

   === bench-read-edge-bad-2.2 passed in 3 s
   === function-lane-2.2 passed in 925 s
   === function-top-2.2 passed in 1061 s
   16 passed, 0 failed
   CI: make check ended with status 0 after 1064 s

The failing case gave, on the changed hub::

   MISMATCH t=33450800 edge 36839: read 0x0003 gave 0x0000000b, model 0x0000000a
   32 CORR_SWEEPS reads against sweep ends, 10 of them overtaken by the end
   ERROR: .../build/r2_2/src/tb/panaca_dfe_tb.sv:979: 26 mismatches

================================ ========= ==========================
step                             ci-4 (s)  ci-5 (s)
================================ ========= ==========================
function-lane, beside            2,679     925
function-top, beside             2,992     1,061
the other steps, in turn         389       358, of which 3 for the
                                           new failing case
whole CI                         2,996     1,064
================================ ========= ==========================

Both function sign-offs passed design, bench, coverage and mutants. Lock
printed N/A, since a clone outside the project's folder has no locked
limits beside it; ``make function-top-2.2`` in the project's folder passed
lock (run read-edge-1). The survivors are lane 21 and 92 and top 4 and
27, those argued in run mutants-2. The whole run took 17.7 minutes, within
the 20-minute aim, with the two function sign-offs running beside the
other steps and setting its length.
