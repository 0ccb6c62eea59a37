Top floorplan trial 3 of release 2.1
====================================

Trial 1 with the register files mirrored (MY), pins and gaps to the east,
and the density back at 0.6. In 2.0 the tightest window and every routing
fault of 1.0 stood on the pin edge of an unmirrored file, and the mirrored
files routed cleanly. Run at commit 945a4ce with ``make top-trial-2.1``
and the picture as in trial 1.

.. image:: top-2-1-trial-3.png
   :width: 400

.. code-block:: text

   [INFO GRT-9011] Tightest area (159.6, 123.1) (161.9, 125.4) um: 119% of what detailed routing can fill;
     0.4% of the die is above 100%.

========================= ========= ========= =========
figure                    trial 1   trial 2   trial 3
========================= ========= ========= =========
overflow                  0         0         0
tightest window           122%      123%      119%
die above 100%            0.3%      0.4%      0.4%
placed setup, SS          +27.9 ps  +27.1 ps  +28.8 ps
hold SS, func and shift   +35.2 ps  +35.5,    +22.4,
                                    +33.1 ps  +31.7 ps
hold FF, func and shift   +11.9,    +10.0 ps  +9.4,
                          +11.5 ps            +9.1 ps
nb least SS, TT, FF       66.1,     66.0,     64.9,
                          47.4,     47.0,     46.2,
                          34.2 ps   33.9 ps   34.2 ps
least lag spare           9.4 ps    9.0 ps    8.3 ps
========================= ========= ========= =========

The tightest window moved to the back edge of the westmost file (its west
side at x = 159.4 um, pins now east). The picture shows why: the engine
sits west of the row, so every bus to a file's adder and pins crosses the
files nearer to it, and over a file only M6 runs across. A row of four at
one end makes the nearest file carry the buses of all four. Trial 4 puts
two files at each end of the spine, each pair with its pins toward the
center.
