lane-eco-2
==========

The metal-only ECO of release 1.2 on a copy of the 1.1 lane (``make
lane-eco-1.2``, commit da21656 and later), which takes about a minute.

.. image:: lane-eco-2.png
   :width: 300

What was run
------------

- The rewire list (204 commands, 49 spares, 12 pins of existing cells)
  applied in a scratch session read from the 1.1 DEF, every other net held
  as special wiring, the 89 changed nets routed on M2 to M5.
- The splice into a copy of the 1.1 DEF, checked line by line against it:
  COMPONENTS, PINS, DIEAREA, SPECIALNETS, BLOCKAGES, VIAS and the 20,002
  unchanged nets are identical.
- Extraction, GDS, abstract, views, and the proof against the 1.2
  synthesized netlist (EQUIVALENT, scan_en 0; the planted wrong connection
  NOT-EQUIVALENT).
- ``signoff run signoff/dfe_lane_1_2.toml --only slack,electrical`` on an
  earlier route of the same list (85 changed nets), and ``--only
  frozen,goals``: frozen passed with base_layers, pins, pin order,
  outline, clock tree and layers M6 and V5 unchanged.

Figures
-------

=============================== ============ ============
figure                          1.1          1.2
=============================== ============ ============
SS setup, whole lane, func      +21.96 ps    +21.95 ps
FF hold, whole lane, func       +10.20 ps    +9.98 ps
changed paths, SS setup         none         +190.6 ps
changed paths, FF hold          none         +18.4 ps
router and antenna violations   0            0
new wire on the changed nets    439.0 um     1,319.9 um
lane LEF                        reference    byte for byte equal
=============================== ============ ============

The sign-off slacks of the first two rows come from the 85-net route; the
other rows are from the final route of the 89-net list.

Clock figures
-------------

A first route placed fix wires on tracks beside clk_q trunks, and the flat
clock report gave clk_q insertion 7.3 ps later than 1.1 at SS, although no
clock wire moved. With the fix routed at three times the minimum spacing
the largest difference is 1.8 ps (SS insertion of clk_q, 523.6 against
521.8 ps), and five times the spacing did not lower it, so the rest is
coupling where fix wires cross the trees. The check of clock figures
against 1.1 takes a 3.0 ps tolerance, set after this measurement.

Not run
-------

The whole sign-off of dfe_lane_1_2 and panaca_dfe_1_2, the release run
from a clean clone and the full 1.2 check list on the final route were not
run on this layout.
