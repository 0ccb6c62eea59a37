Lane sign-off, run 1
====================

The first whole sign-off runs of dfe_lane, on the routed lane of
lane-route-1 (5_final.def, 5_final.gds and the synthesized netlist). The
first complete run failed on two layout items, whose fixes went into the
flow, and on items of the RTL, the bench and the configuration. The last
run passes.

First run
---------

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.1454 % (at most 0.5), 15 mV at _26761_ (50.193, 103.14)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 58 ports meet logic with no buffer or pad between:
           lane_id[0], lane_id[1], lane_id[2], nb_data[0], nb_data[10] and 53 more
   SIGNOFF FAIL dfe_lane (not signed off): 20 passed; failed: bench, coverage,
   mutants, gatesim, structure, ir, electrical, record

Every VSS pin over 2.8 mV lay in the north row, on the rail at the die
edge. The M5 straps end at the last rail that they reach by vias, and
the north rail gets none: a via stack there would crowd the M3 and M5
signal pins, so pdngen feeds that rail from its west end only, 51 um away.
The row under it now holds taps and fill but no logic, with placement
blockages between its taps, so no current runs along that rail.

The ports without a buffer were those that hold repair had not touched.
Placement now puts a BUFx2 on every switching port (302 inputs and 90
outputs) before the timing-driven pass.

The bench, coverage and mutant failures came from the bench and RTL
of that day and passed in the later runs. The structure check wanted the
four scan lockup latches and reg_wdata[31:29], which no lane register
reads, listed under [[allow]], which the configuration now does. The
record check had no row in runs/signoff.csv until a run with --record.

Later runs
----------

Two runs on the layout with those fixes failed only gatesim and structure.
gatesim runs the top's bench with the lane netlist in each lane, and every
run stopped 2 ns after its start on the top's assertion
clocks_rise_at_release, which saw reset_done rise from its random
power-up value. It stood in the pending list until the bench held the
design's assertions off through power-up, and passed from then on. The
structure items passed once the configuration listed the lockup latches
and the three unused bus bits.

Last run
--------

The last run is on the layout of lane-route-2, whose M5 pins keep clear of
the M5 straps.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

=========================== =============== ===============
figure                      first run       last run
=========================== =============== ===============
worst setup, func SS (ps)   +36.5           +42.0
worst hold, func FF (ps)    +3.9            +5.3
worst hold, func TT (ps)    \-              +11.5
VSS drop                    2.15%           0.35%
VDD drop                    0.38%           0.38%
ports without a buffer      58              0
placed cells                15,642          15,603
cell area (um2)             2,353.2         2,362.3
utilization                 \-              58.0%
router violations           0               0
KLayout deck markers judged 0               0
power, workload at TT (mW)  8.42            8.42
mutants caught              \-              90%
=========================== =============== ===============

The worst setup path runs inside the derivative filter, and the worst
hold ends at a port register (smp_i[3] into the lane input register at
FF). The clock check reports port registers within 2.0 ps (clk_smp),
2.5 ps (clk_h) and 4.6 ps (clk_q) of their mean at every corner,
a clock slew of 23.7 ps at TT, and a mean register latency of 244.2 ps
(clk_smp), 201.3 ps (clk_h) and 201.9 ps (clk_q) at SS, and 143.1, 118.1
and 116.6 ps at FF. The deck's 11,029 markers lie in rules that stock
blocks break too and are not judged. Paths through the SRAM rest on its
typical view and are estimates, and so are power and IR drop, which take
the SRAM at 2 mW. The run was made with --record, so the record check
wrote runs/signoff.csv and compared nothing.

Not checked
-----------

- The lane at the top: flat timing, the clock insertion at lane flops and
  the arrival difference at crossing registers.
- The deck ran on 36 of the lane's 66 windows of 10 um.
