CI run 3
========

``.ci/run`` on a fresh clone of commit 057f898, with an empty HOME, a plain
empty ``build/`` folder and the machine to itself (15 cores), as CI runs
it: ``make check`` with 12 sign-off cores and 8 threads elsewhere. The set
is that of run ci-2 with the two 2.1 steps added, 15 steps in all.

.. code-block:: text

   === early-top-2.1 passed in 36 s
   === top-diff-check-2.1 passed in 1 s
   === function-lane-2.0 passed in 543 s
   === function-top-2.0 passed in 663 s
   15 passed, 0 failed
   CI: make check ended with status 0 after 665 s

==================================== ========= =========
step                                 ci-1 (s)  ci-3 (s)
==================================== ========= =========
function-lane-2.0                    550       543, beside
function-top-2.0                     685       663, beside
the other eleven steps of 2.0        243       260
early-top-2.1, top-diff-check-2.1    \-        37
whole CI                             1,478     665
==================================== ========= =========

The two function sign-offs run beside the other steps, so CI now takes
about as long as the top's function sign-off alone, 11.1 minutes against
24.6 in run ci-1 and under the 20-minute aim. The in-turn steps took 260 s
together. Memory was not watched.
