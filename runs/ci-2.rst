CI of the 2.0 check set, run 2
==============================

CI took 1,478 s in run ci-1 and 1,532 s at the last landing, against an
aim of 20 minutes. Almost all of it is the two function sign-offs, which
ran one after the other. Each spends most of its time compiling the
bench, in three builds (bench, line coverage, mutants) whose largest file
compiles on one core for about seven minutes. In ci-1, with the machine to
itself, function-lane-2.0 ended after 550 s and function-top-2.0 after 685
s, and for about 460 s of each the machine had three compiles to run on
fifteen cores. The other eleven steps and the 2.0 source copy took 243 s
together.

Change
------

``make check`` now makes the 2.0 source copy first and then starts the two
function sign-offs in the background, each into its own log under
``build/checks``, while the other eleven steps run in turn as before. The
sign-offs' logs are printed when they end, every step prints its wall
time, and the closing line counts all 13 steps as before. A failed step,
beside or in turn, fails ``make check`` and is named in its ``===`` line.
The list CHECKS is unchanged, and the beside and in-turn lists are
filtered from it, so no step can be left out. If the source copy cannot be
made, every step runs in turn as before.

The sign-offs' makes hold the copy's stamp (``make -o
build/r2_0/src.sum``). Every step's make compares that stamp and may
rewrite it, and two makes doing so at the same moment could remake the
copy while a sign-off reads it. With the stamp held, only the in-turn
steps touch it, one at a time.

``.ci/run`` now runs ``apt-get update`` only when a command is missing
(0.8 s here) and takes lower thread counts from the environment
(CI_SIGNOFF_CORES, CI_SYNTH_THREADS, CI_PNR_THREADS, CI_EQUIV_THREADS) for
a shared machine. CI's own counts are unchanged: 12 sign-off cores and 8
threads for synthesis, layout and equivalence.

The failing case of the mechanism was run in the working clone with two
steps beside and two in turn, one of them a target that does not exist:

.. code-block:: text

   make check CHECKS="bench-edge-bad-2.0 no-such-step bench-bound-bad-2.0 lane-check-floorplan-bad-2.0" \
     CHECKS_BESIDE="bench-bound-bad-2.0 no-such-step"
   === no-such-step FAILED in 0 s
   3 passed, 1 failed
   make: *** [Makefile:318: check] Error 1

Measured run
------------

Commit 3325b0c, a fresh clone with no build folder, an empty HOME and the
environment cleared but for PATH:

.. code-block:: text

   env -i HOME=$(mktemp -d) PATH=$PATH CI_SIGNOFF_CORES=3 CI_SYNTH_THREADS=3 \
     CI_PNR_THREADS=3 CI_EQUIV_THREADS=3 taskset -c 12-14 .ci/run
   13 passed, 0 failed
   CI: make check ended with status 0 after 2302 s

Other work was allowed three of the machine's fifteen cores, so the run
was held to three cores and three threads a tool. It took 2,302 s, with
5,831 s of processor time (2.5 cores on average). Other builds ran on the
machine at the same time (load up to 11), and some of their processes
were scheduled on the same three cores, so these times are upper bounds.
The same run on commit 9558a42, after main's 2.1 top flow was merged,
passed 13 of 13 in 2,217 s (function-lane-2.0 1,819 s, function-top-2.0
2,215 s).

For the order before the change we timed every step in turn on a fresh
clone of f2c5cab, with the same cores and thread counts (``make STEP``,
one step at a time, in CHECKS order but for the two sign-offs, which ran
last), between 12:11 and 14:13 while other builds also ran. The ci-1
column is from that run's log, on the whole machine with CI's thread
counts, and its short steps' 243 s include the source copy.

Step times, in seconds:

============================= ========== =========== ===========
step                          ci-1,      before,     after,
                              15 cores   3 cores     3 cores
============================= ========== =========== ===========
function-lane-2.0             550        1,599       1,923 beside
function-top-2.0              685        1,907       2,300 beside
bench-random-2.0              \-         54          167
bench-2.0-at-1.0              \-         22          42
bench-edge-bad-2.0            \-         2           2
bench-bound-bad-2.0           \-         3           4
lane-place-2.0                \-         15          30
lane-check-floorplan-2.0      \-         6           5
lane-check-floorplan-bad-2.0  \-         6           8
equiv-lane-2.0                \-         16          27
equiv-lane-bad-2.0            \-         20          23
early-lane-2.0                \-         82          135
early-top-2.0                 \-         50          68
eleven short steps together   243        276         511
whole CI                      1,478      3,783       2,302
============================= ========== =========== ===========

The whole CI before the change at three cores is the sum of its steps,
3,783 s. After it, the eleven short steps end after 511 s, well inside the
sign-offs, and the whole run is the top's function sign-off plus two
seconds, 2,302 s. Running side by side pays even on three cores, because
one sign-off alone used 1.2 (lane) and 1.6 (top) cores on average: 1,966
and 3,025 s of processor time in 1,599 and 1,907 s.

On the whole machine the sign-offs' compiles take six cores and the
short steps at most eight threads, so both fit beside each other. CI
should then take about as long as function-top-2.0 alone, 685 s in ci-1,
plus what the lane's mutant runs take from its last few minutes: about 12
minutes against 24.6. This is an estimate from ci-1's step times. It was
not measured, because no run here could use the whole machine.

What was not checked
--------------------

- The whole CI on fifteen cores, with CI's own thread counts. The next
  landing's CI log gives it: every step now prints its wall time.
- Memory: the largest process of the run at three cores peaked at 6.5 GB.
  Two sign-offs side by side on the whole machine were not watched.
- Each function sign-off still compiles the same top bench three times,
  and the lane's sign-off tests the lane through that bench, so the two
  sign-offs repeat each other's largest compile. That work is inside the
  sign-off command, and CI cannot share it without dropping a check.
