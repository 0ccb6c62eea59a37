Top floorplan trial 2 of release 2.1
====================================

Trial 1 with the global placement density lowered from 0.6 to 0.45, so
that the correlation engine spreads along the spine instead of packing
against the pin edge of the westmost register file. The spine is about 15%
full. Run at commit fb3ee5a with ``make top-trial-2.1`` and the picture as
in trial 1.

.. image:: top-2-1-trial-2.png
   :width: 400

.. code-block:: text

   [INFO GRT-9011] Tightest area (171.0, 120.8) (173.3, 123.1) um: 123% of what detailed routing can fill;
     0.4% of the die is above 100%.

========================= ========= =========
figure                    trial 1   trial 2
========================= ========= =========
overflow                  0         0
tightest window           122%      123%
die above 100%            0.3%      0.4%
placed setup, SS          +27.9 ps  +27.1 ps
hold SS, func and shift   +35.2 ps  +35.5, +33.1 ps
hold FF, func and shift   +11.9,    +10.0 ps
                          +11.5 ps
nb least SS, TT, FF       66.1,     66.0,
                          47.4,     47.0,
                          34.2 ps   33.9 ps
least lag spare           9.4 ps    9.0 ps
========================= ========= =========

The density changed nothing at the tightest window, which sits in the
same place. The window is 4 by 4 gcells of 0.57 um, and x = 171.0 um puts
all but 0.1 um of it inside the register file, where only M5 to M7 are
free. Its demand is the file's own pins, 212 of them on consecutive M4
tracks of one edge, so it does not come from the engine's density. The
density goes back to 0.6 in trial 3, and the register files are turned.
