Top floorplan trial 4 of release 2.1
====================================

Two register files at each end of the spine, with their pins toward the
center: the west pair mirrored, from 12 um inside the west edge (room for
the register port's buffers and cfg_bridge), and the east pair unmirrored
against the east end of column 3, each file with a 12 um gap in front of
its pins. The buses of the engine now reach the inner file of each pair
directly. Those of the outer file still cross the inner one, but half as
many as in trial 3. Run at commit 13fcf88 with ``make top-trial-2.1`` and
the picture as in trial 1.

.. image:: top-2-1-trial-4.png
   :width: 400

.. code-block:: text

   Total          5532341        592052           10.70%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (39.9, 124.3) (42.2, 126.5) um: 115% of what detailed routing can fill;
     0.2% of the die is above 100%.

========================= ========= ========= =========
figure                    trial 1   trial 3   trial 4
========================= ========= ========= =========
overflow                  0         0         0
tightest window           122%      119%      115%
die above 100%            0.3%      0.4%      0.2%
placed setup, SS          +27.9 ps  +28.8 ps  +26.3 ps
hold SS, func and shift   +35.2 ps  +22.4,    +32.0 ps
                                    +31.7 ps
hold FF, func and shift   +11.9,    +9.4,     +10.1 ps
                          +11.5 ps  +9.1 ps
nb least SS, TT, FF       66.1,     64.9,     70.4,
                          47.4,     46.2,     49.6,
                          34.2 ps   34.2 ps   36.7 ps
least lag spare           9.4 ps    8.3 ps    8.0 ps
========================= ========= ========= =========

The tightest window is now inside the inner west file, 1.2 um from its pin
edge, at 115%, below the 116% of the 2.0 top (run top-2-0-close-3, which
routed with no violation). It is still above 100%.

Demand across the spine
-----------------------

The global route guides of this trial, counted across vertical cuts of the
spine (nets whose guide on M2, M4 or M6 spans the cut):

============ ===== ===== ===== =====
cut x (um)   M2    M4    M6    all
============ ===== ===== ===== =====
30           221   301   179   701
60           309   395   213   917
90           401   474   260   1,135
121.5        514   586   323   1,423
150          444   476   257   1,177
180          334   364   202   900
210          379   401   187   967
============ ===== ===== ===== =====

At the center 1,423 nets cross 56.16 um of spine, which has about 1,440 M2,
1,170 M4 and 877 M6 tracks, so 41% of its horizontal tracks (M4 50%). With
the register files off the center, routing across the spine would allow a
spine of about 33 um at 70% use, so the files, not the crossing, set the
spine (trial 5).

The least nb_data arrival is at lanes 4 and 7 (36.7 and 41.1 ps at FF),
from out_stage registers in the north band beside them, through one
inverter (u_out_stage.out_data[85] to u_lane4/nb_data[1]: clock-to-output
32.9 ps, inverter 6.7 ps, 0.5 ps of wire). Those paths do not cross the
spine. The paths that do, into lanes 0 and 3, arrive about 20 ps later
(58.3 and 55.8 ps), so nb_data puts no lower bound on the spine.
