Hand-off views of both levels, run 1
====================================

``make handoff`` builds the views of the lane in ``build/handoff/dfe_lane``
and those of the top in ``build/handoff/panaca_dfe``, and
``make handoff-check`` compares each view with what it describes. This run
took the final databases of both levels as they stood after the lane
constraints gained the top's lag at the pins (commit 89fc3f0), copied into a
scratch folder and named to make by ``LANE_PNR_DIR`` and ``TOP_PNR_DIR``.

Views
-----

=================== ============================== ===============================
view                dfe_lane                       panaca_dfe
=================== ============================== ===============================
GDS                 the lane's merged GDS          the top's, with eight lanes
LEF abstract        the lane's abstract            new, all layers blocked but
                                                   strips at the M6 and M7 pins
Liberty SS, TT, FF  one session a corner           one session a corner, the
                                                   lanes by their own views
netlist             final, no fill or taps         final, no fill, decap or taps
SPEF SS, TT, FF     one extraction, three names    one extraction, three names
SDC func, shift     the committed constraints      the committed constraints
=================== ============================== ===============================

The views of the lane are the files that the top is built and signed off
with, copied. The top's Liberty times the lanes by their views of the same
corner, as the top's sign-off does. Flat timing with the lanes' netlists was
the other choice. We kept the views because the flat comparison below then
tests the top's model and the lane's abstraction inside it together.

Constraints of the views
------------------------

The Liberty views are written from constraints that the router writes back,
one file a corner. The session reads the functional constraints as sign-off
does at that corner, with ``set_driving_cell``, ``set_clock_latency`` and
``set_clock_uncertainty`` between two clocks replaced in the timer's
namespace and globally, so that no form of the call gets through. The lane
is read with ``LANE_PIN_ARRIVAL=none``, so its constraints drop their own
source latency, and the replaced commands catch only the drivers:

.. code-block:: text

   VIEWS SDC SS: 1 calls left out, set_driving_cell 1

Without that variable the same session left out 2 source latencies and 8
uncertainties between clocks as well. The planted case adds 6 forms
(a loop over a dictionary, a continued line, ``eval``, the timer's
namespace, a command held in a variable, a proc), and the written file is
clean:

.. code-block:: text

   VIEWS SDC SS: 22 calls left out, set_clock_latency 6 set_clock_uncertainty 14 set_driving_cell 2
   PASS .../case_clock_arrival.sdc: 896 commands, clocks clk_h clk_q clk_smp, no driver, clock latency or uncertainty between clocks

On the routed lane from before commit 5a2340c, the three Liberty views written
from the new files are byte for byte those of the old line filter. On that
lane, 90 ps of source latency on clk_h and clk_q, uncertainty between
clocks, and the BUFx4 driver on every input each left the written SS view
unchanged, so this version of the router already ignores all three. The
constraints leave them out anyway.

The derates behave differently. The views carry the 5% derates in their
setup and hold arcs, and leave their clock-to-output arcs without them, for
the user's own derates. The top's constraints derate the lanes' arcs in that
way, and the SoC must do the same for the top. Timed without derates, the
lane's SS view gave dout_valid 19.3 ps more setup slack and 18.0 ps more
hold slack than the layout. With the lane's derates on the view it gave the
layout's figures within 0.3 ps.

Models against the layout
-------------------------

Each port is given a delay of zero against the clock that its constraints
name, under the same loads, and timed twice: in the level's netlists with
their SPEF (the top flat, with eight lane netlists read by instance path),
and as the Liberty view in a wrapper with the level's global derates. The
difference is view minus layout, in ps, the largest of each kind. The
tolerance is 5 ps.

========== ====== ========= ============ ============ ============ ============
level      corner slacks    input setup  input hold   output setup output hold
========== ====== ========= ============ ============ ============ ============
dfe_lane   SS     782       -0.4         -0.0         -0.4         -0.4
dfe_lane   TT     782       -0.2         -0.0         -0.4         -0.3
dfe_lane   FF     782       -0.2         +0.0         -0.3         -0.2
panaca_dfe SS     1,070     -0.1         +0.1         -1.3         -0.6
panaca_dfe TT     1,070     -0.1         +0.1         -0.9         -0.5
panaca_dfe FF     1,070     -0.1         +0.0         -0.6         -0.5
========== ====== ========= ============ ============ ============ ============

The lane probes 394 ports (all but its three clocks and scan_en), the top
535. At the top the largest input differences are on scan_in, whose paths
end in the lanes' scan chains and so pass through the lane views.

Other views
-----------

====================== ==================================================== =======
check                  result                                               verdict
====================== ==================================================== =======
lane LEF against DEF   400 pins, 458 shapes by layer and position, size     PASS
top LEF against DEF    542 pins, 604 shapes by layer and position, size     PASS
lane netlist ports     26 ports, 398 bits, against the elaborated RTL       PASS
top netlist ports      19 ports, 540 bits, against the elaborated RTL       PASS
lane SPEF, each corner 18,634 nets, netlist 18,639 less 5 without a load    PASS
top SPEF, each corner  25,720 nets, netlist 25,723 less 3 without a load    PASS
====================== ==================================================== =======

The lane netlist also has 3 cell outputs with no net at all. Every net with
a load has its wires in the SPEF.

Failing cases
-------------

``make handoff-check-bad`` runs each check on a spoiled view of the lane.
Each failed on the item spoiled:

.. code-block:: text

   FAIL tests/cases/handoff_views_leftovers.sdc: 1 set_clock_latency commands, such as: set_clock_latency -source 66.6000 [get_clocks {clk_h}]
   FAIL dfe_lane SS dout_valid out clk_smp setup: view 553.0 ps, layout 595.4 ps, -42.4 ps
   FAIL pin clk_smp: shapes differ, [('M5', (24864, 103056, 24888, 103140)), ('M5', (25080, 103056, 25104, 103140))]
   FAIL dfe_lane port smp_i: input [11:0] in the RTL, input [10:0] in the netlist
   FAIL dfe_lane: 1 nets with loads have no parasitics, _00001_

The checks also caught a real mix-up. A first check run remade both layouts
in the scratch folder, because make passes no ``-o`` to the sub-makes that
run each check. The lane views then came from the new layout while its
netlist and SPEF in the hand-off folder were the old ones, and port slacks
differed by up to 68.4 ps (dout_q[0], setup). The top abstract of the old
layout differed from the new DEF at 168 pins by 64 nm. The checks now build
nothing and read the views as ``make handoff`` left them.

Not checked
-----------

- The GDS of either level is not compared here. Sign-off judges it with its
  DRC and LVS, which was not run on these databases.
- The SDC files are copies of the committed constraints, which sign-off
  reads. They source sign-off's port budget procedures, which the SoC needs
  too.
- Only the functional mode has Liberty views, as before for the lane.
- The top abstract has not been placed or routed in an SoC. Its implant
  layers make it 2.6 MB.
- The top's model is written with a warning that exceptions with -to are left
  out. All of them lie between clocks inside the bridge. The flat timing keeps
  them and agrees with the model at every port, so none bears on a port path.
- The flat session sums several SPEF entries for 16 lane nets (STA-3280). The
  project's own flat timing shows the same warning.
- No sign-off run was made on these views.
