Top floorplan trial 7 of release 2.1
====================================

An attempt aimed at the cause that trials 3 to 6 point to: the tightest
window stands where a file's bus comes down beside a file's edge. Trial 6
with soft placement blockages of one congestion window (2.28 um) along both
long edges of every register file, starting past the halo and the end caps,
and gaps of 16 um in place of 12 so that the adders and hold cells keep
their room. The placer's cells then stand back from the edges, so that the
bus and the pin access spread over more gcells. Run at commit 401dc6e in a
folder of its own, so that the signed-off layout of run top-2-1-close-1
stayed as it was:

.. code-block:: text

   make top-trial-2.1 T21_PNR_DIR=build/r2_1/trial7/pnr
   make top-picture-2.1 T21_PNR_DIR=build/r2_1/trial7/pnr T21_PICTURE_STAGE=4_groute

A first try with hard blockages stopped in placement, since the tap step
puts end caps and taps in those rows (DPL-0033).

.. image:: top-2-1-trial-7.png
   :width: 400

.. code-block:: text

   [INFO GRT-9011] Tightest area (43.3, 124.3) (45.6, 126.5) um: 119% of what detailed routing can fill;
     0.2% of the die is above 100%.

========================= ========= =========
figure                    trial 6   trial 7
========================= ========= =========
overflow                  0         0
tightest window           116%      119%
die above 100%            0.2%      0.2%
placed setup, SS          +21.6 ps  +24.1 ps
hold SS, func and shift   +34.7 ps  +36.1 ps
hold FF, func and shift   +11.0 ps  +10.9 ps
nb least SS, TT, FF       66.6,     68.6,
                          48.1,     48.6,
                          35.3 ps   36.8 ps
least lag spare           8.8 ps    9.4 ps
========================= ========= =========

The window moved with the inner west file (now at x = 42.8 um) and stays
1 to 3 um inside its back edge, where the outer file's bus crosses it on M6
and comes down into the outer file's gap. Keeping cells back from the edge
does not change that, because the demand is the crossing bus and not the
cells beside it. The change was taken back (commit a27dc23), and the outline
of trial 6 is the one carried on.

Attempts at the window, all with no overflow:

===== ============================================== ========= ==============
trial change                                         tightest  window at
===== ============================================== ========= ==============
1     four files in a row at the east end            122%      pin edge of
                                                               the first file
2     placement density 0.45                         123%      the same
3     the row mirrored, pins east                    119%      back of the
                                                               first file
4     two files at each end, pins to the center      115%      inner west
                                                               file
6     trial 4 with lane rows on the M6 grid          116%      inner west
                                                               file
7     soft blockages along every file, 16 um gaps    119%      inner west
                                                               file
===== ============================================== ========= ==============

The rule that no spine gcell be above 100% at global route stays unmet. It
is carried as an open item with its best figure, 116% (run
top-2-1-trial-6, the signed-off outline), and its cause: the bus of the
outer file of each pair crosses the inner file, where only M6 runs across,
and comes down at its edge. Turning the files so that their pin edges lie
along the spine would remove the crossing but needs a grid of its own for
them and pin access on M5, and was not tried.
