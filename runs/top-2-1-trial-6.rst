Top floorplan trial 6 of release 2.1
====================================

The chosen outline. Trial 4's floorplan with two changes of place and two
of the flow, run at commit a9c74b6 with ``make top-trial-2.1`` and the
picture as in trial 1.

- The top keeps a third of the M6 tracks over every lane, counted on its
  own M6 grid (0.064 um). A lane row more than 16 nm off that grid loses a
  track in each of the lane's nine bands, 531 of 1,611 tracks, under the
  third (the 2.0 south row at y = 10.26 um reads so). The south row moves
  from 2.16 um (16 nm off) to 2.70 um (12 nm), and the north row from
  162.0 um (16 nm off) past 162.54 um (20 nm) to 163.08 um (8 nm). The
  spine becomes 57.24 um and the die 243.0 x 268.38 um, 65,216 um2.
- Setup repair works to its margin with LVT alone, and SLVT goes only to
  paths that still fail. The named SLVT step of 2.0 (every exchange cell
  into the lanes and the divider fanout) is gone, since those paths met
  with LVT.
- The engine's gated clk_q tree is brought to the mean latency of the
  stage_data registers that feed its snapshot, not to the lanes' clk_q
  registers, which takes the nominal lag out of that crossing.

.. image:: top-2-1-trial-6.png
   :width: 400

.. code-block:: text

   FLOORPLAN: lane 51.786 x 103.140 um, channel 10.422 um, spine 57.240 um, die 243.000 x 268.380 um (65216.3 um2)
   FLOORPLAN: strips west 2.304, east 2.286, south 2.700, north 2.160 um
   Total          5668956        596013           10.51%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (36.5, 126.5) (38.8, 128.8) um: 116% of what detailed routing can fill;
     0.2% of the die is above 100%.

========================= ========= ========= =========
figure                    trial 4   trial 5   trial 6
========================= ========= ========= =========
spine                     56.16 um  54.54 um  57.24 um
die area                  64,823    64,429    65,216
                          um2       um2       um2
overflow                  0         0         0
tightest window           115%      119%      116%
die above 100%            0.2%      0.2%      0.2%
placed setup, SS          +26.3 ps  +23.5 ps  +21.6 ps
hold SS, func and shift   +32.0 ps  +32.8 ps  +34.7 ps
hold FF, func and shift   +10.1 ps  +10.2 ps  +11.0 ps
nb least SS, TT, FF       70.4,     66.6,     66.6,
                          49.6,     46.3,     48.1,
                          36.7 ps   33.1 ps   35.3 ps
least lag spare           8.0 ps    9.0 ps    8.8 ps
========================= ========= ========= =========

The lag spare is the least distance of any lane's clk_h or clk_q lag from
the ends of the window that the lane's constraints give, over SS, TT and
FF in both modes.

What is not met
---------------

No trial met the rule that no spine gcell be above 100% at global route.
In every arrangement the tightest window stands on or inside a register
file next to an edge that its buses reach or cross (122% to 123% at the
pin edge of an unmirrored file facing the engine, 119% at the back of a
mirrored one, 115% to 119% with two files at each end). The rest of the
spine is below 100%, and 0.2% of the die is above. The 2.0 top had 116%
at the pin edge of one of its center files and routed without a
violation. This outline is taken on, and detailed routing is the judge:
the routed database of run top-2-1-close-1 has no violation.
