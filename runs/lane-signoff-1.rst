Lane sign-off, run 1
====================

The first whole sign-off runs of dfe_lane, on the routed lane of
lane-route-1 (5_final.def, 5_final.gds and the synthesized netlist). The
first complete run failed on two layout items, whose fixes went into the
flow, and on items of the RTL, the bench and the configuration. The
figures below are those of the last run.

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

Last run
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           %Error: clk_rst.sv:216: Assertion failed in
           panaca_dfe_tb.dut.u_clk_rst.clocks_rise_at_release

gatesim runs the top's bench with the lane netlist in each lane, and
every run stops 2 ns after its start, before the bench applies a reset.
The assertion in the top's clk_rst sees reset_done rise from its random
power-up value. The row dfe_lane:gatesim in the pending list carries it,
and the assertion needs to wait for the first reset.

=========================== =============== ===============
figure                      first run       last run
=========================== =============== ===============
worst setup, func SS (ps)   +36.5           +45.7
worst hold, func FF (ps)    +3.9            +7.3
worst hold, func TT (ps)    \-              +14.9
VSS drop                    2.15%           0.41%
VDD drop                    0.38%           0.38%
ports without a buffer      58              0
placed cells                15,642          15,976
cell area (um2)             2,353.2         2,384.9
utilization                 \-              58.4%
router violations           0               0
KLayout deck markers        0 judged        0 judged
power, workload at TT (mW)  8.42            8.47
=========================== =============== ===============

A run in between, without the SRAM's own clock leaf, gave the same
verdict as the last. The clock check reports port
registers within 1.3 ps (clk_smp), 1.4 ps (clk_h) and 3.3 ps (clk_q) of
their mean at SS, a clock slew of 28.5 ps at TT, and a mean register
latency of 245.1 ps (clk_smp), 202.4 ps (clk_h) and 200.8 ps (clk_q) at SS.
The deck's 11,168 markers lie in rules that stock blocks break too and are
not judged. Paths through the SRAM rest on its typical view and are
estimates, and so are power and IR drop, which take the SRAM at 2 mW.

Not checked
-----------

- The lane at the top: flat timing, the clock insertion at lane flops and
  the arrival difference at crossing registers.
- The deck ran on 36 of the lane's 66 windows of 10 um.
