Top floorplan trial 5 of release 2.1
====================================

Trial 4 with the spine at the least height that its contents take: the
register file (33.6 um) and, on each side, a 5.4 um fence band along the
lanes, the 1.08 um halo and a clock buffer site of 3.24 um with a row to
spare for a site that would otherwise fall on a file, 54.12 um, which the
0.54 um row grid makes 54.54 um. Run at commit d7d84fc with ``make
top-trial-2.1`` and the picture as in trial 1.

.. image:: top-2-1-trial-5.png
   :width: 400

.. code-block:: text

   [INFO GRT-9011] Tightest area (36.5, 122.0) (38.8, 124.3) um: 119% of what detailed routing can fill;
     0.2% of the die is above 100%.

========================= ========= =========
figure                    trial 4   trial 5
========================= ========= =========
spine                     56.16 um  54.54 um
die area                  64,823    64,429
                          um2       um2
overflow                  0         0
tightest window           115%      119%
die above 100%            0.2%      0.2%
placed setup, SS          +26.3 ps  +23.5 ps
hold SS, func and shift   +32.0 ps  +32.8 ps
hold FF, func and shift   +10.1 ps  +10.2 ps
nb least SS, TT, FF       70.4,     66.6,
                          49.6,     46.3,
                          36.7 ps   33.1 ps
least lag spare           8.0 ps    9.0 ps
========================= ========= =========

The tightest window, again at the inner west file, rose from 115% to 119%,
and the rest barely moved. The 394 um2 that this spine saves are not
needed for the goal, so the spine goes back to 56 um.
