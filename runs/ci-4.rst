CI run 4
========

``.ci/run`` on a fresh clone of commit dd96615, with no HOME and a plain
empty ``build/`` folder, on the 2.2 set: the 2.0 steps for the 2.2 copy,
with the tests of the three repaired faults and their failing cases on
the 2.1 RTL in place of the two 2.1 steps, 15 steps in all. The machine
was shared with the 2.2 sign-off runs and other benches, so CI ran with
fewer threads (``CI_SIGNOFF_CORES=4``, ``CI_SYNTH_THREADS=2``,
``CI_PNR_THREADS=2``, ``CI_EQUIV_THREADS=2``).

.. code-block:: text

   === bench-faults-2.2 passed in 19 s
   === bench-faults-bad-2.0 passed in 27 s
   === function-lane-2.2 passed in 2679 s
   === function-top-2.2 passed in 2992 s
   15 passed, 0 failed
   CI: make check ended with status 0 after 2996 s

================================ ========= ==========================
step                             ci-3 (s)  ci-4 (s)
================================ ========= ==========================
function-lane, beside            543       2,679 (2.2)
function-top, beside             663       2,992 (2.2)
the other steps, in turn         297       389, of which 46 for the
                                           fault tests
whole CI                         665       2,996
================================ ========= ==========================

Both function sign-offs passed with lines at 100%, branches at 100% in
the lane and 99.6% at the top (the scan_mode arm of clk_rst), and mutants
29 of 30 and 19 of 20 in the lane, 28 of 30 and 20 of 20 at the top. The
survivors are lane 21 and 92 and top 4 and 27, those argued in run
mutants-2. Lane mutant 104, which survived the log run before it gained
its phase sweep (run bench-2-2), was caught.

The 50 minutes are those of a shared machine at a third of CI's sign-off
cores, not of CI alone, so this run does not show whether the 2.2 set
keeps the 20-minute aim. The two sign-offs' bench and mutant runs took
40 to 50 minutes each, against about 10 in run ci-3.
