Panaca-DFE integration notes
============================

Panaca-DFE is a hard macro (``panaca_dfe``, 259.200 x 287.280 um) that
removes the interleaving errors and the I/Q imbalance of one polarization's
ADC pair and hands eight corrected complex samples per clk_smp cycle to the
channelizer. It contains eight placed lanes (``dfe_lane``, 51.786 x
103.140 um each), the top logic on a horizontal spine between the two lane
rows, and four 128x64 register files at the spine center. The demodulator
SoC places two copies, one per polarization.

The figures below come from the layouts of runs lane-route-12 and
top-route-7, timed flat in run flat-route-6, and the sign-off status is that
of the release notes. Releases 1.1 and 1.2 change the lane alone (sections
Release 1.1 and Release 1.2 below), and their own figures are in the
release notes.

Two copies in the SoC
---------------------

The two copies are identical and independent. Nothing passes between them,
so the SoC needs no phase or skew relation between the copies' clocks. The
ID register reads 0x50444645 in both, and the SoC's address decode must
tell them apart.

- The macro was laid out, extracted and signed off in R0 only. The
  specification fixes its edges (ADC bus south, output north, register port
  west) and gives no rule for its orientation in the SoC.
- Whatever the orientation, the ADC PHY must abut the edge that carries
  adc_data, because the 450 ps input budget assumes it. The constraints
  load each output with about 30 um of wire and one input pin, so the
  channelizer's inputs should sit that close to the out_data pins.
- A mirrored copy keeps every wire of the macro as it is, but it moves the
  supply bumps that the IR analysis assumed (see `Power and IR drop`_). No
  run was made on a mirrored copy.
- The macro uses every metal layer from M1 to M9 over its whole die, so the
  SoC places no cell and routes no wire over it. The macro's rows end
  0.54 um inside its die edge, and a 10 um strip of rows along each edge
  holds its port buffers. The specification gives no keep-out outside the
  die edge and no minimum spacing between the copies.

=============================================== ================================================
ports                                           per copy or shared
=============================================== ================================================
clk_smp, adc_valid, adc_data, out_valid,        per copy, on the clock of that copy's ADC PHY
out_data, rst_n
clk_cfg, rst_cfg_n, cfg_*                       per copy (one register port each), and both
                                                copies may take one fabric clock
scan_clk, scan_mode, scan_en                    may be shared
scan_in, scan_out                               per copy, 16 chains each
VDD, VSS                                        one supply pair, fed by bumps over each copy
=============================================== ================================================

Pins
----

Every signal pin lies on the die edge. The top's DEF from ``make handoff``
gives their exact places, since no LEF of the top is built yet.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - pins
     - edge
     - layer
     - place
   * - clk_smp, adc_valid
     - south
     - M7
     - within 1 um of the center of the edge
   * - adc_data
     - south
     - M7
     - the 48 bits of lanes c and 7-c spread under column c, counted from
       the west
   * - out_valid
     - north
     - M7
     - at the center of the edge
   * - out_data
     - north
     - M7
     - the 56 bits of lanes c and 7-c spread over column c
   * - scan_in, scan_mode, scan_en, scan_clk, rst_n, rst_cfg_n, clk_cfg,
       cfg_req, cfg_wr, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, scan_out
     - west
     - M6
     - along the west end of the spine, in this order from south to north,
       bit 0 first
   * - VDD, VSS
     - face
     - M9
     - the M9 straps of the grid, across the whole die

Port functions, bit fields and protocols are given in the interface notes,
Panaca-DFE ports and registers, section Top ports.

Clocks
------

================ ========== ===================== ====================================
clock            period     uncertainty setup,    source and relation
                            hold
================ ========== ===================== ====================================
clk_smp          1.000 ns   30 ps, 10 ps          ADC PHY of the copy, reference of
                                                  adc_*, out_* and rst_n
clk_cfg          5.000 ns   150 ps, 10 ps         SoC fabric, asynchronous to clk_smp
scan_clk         10.00 ns   300 ps, 10 ps         SoC test logic, shift mode only
================ ========== ===================== ====================================

- clk_h (2.000 ns) and clk_q (4.000 ns) are made inside the macro from
  clk_smp by two clock gates and never leave it. Both rise on the same
  clk_smp edge and stay high for the high phase of clk_smp. The constraints
  take clk_smp with a 50% duty cycle, and the specification gives no
  tolerance on it.
- Every clock is timed with 5% OCV derates. The uncertainties above are all
  the margin that the macro keeps for the clock as delivered at its pin.
- The only crossings of clk_cfg lie in the register bridge, with a 2 ns
  max-delay and no hold check. The SoC needs no relation between clk_cfg
  and clk_smp, and none between the copies.
- clk_cfg may stop while cfg_req and cfg_ack are both low, except for the
  cycles that Resets asks for after power-up or scan shift.

Arrivals inside the macro, in ps from the clock pin, with the 5% derate:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - figure
     - SS
     - FF
     - limit
     - run
   * - clk_smp at the lane clock pins
     - 221.6 to 235.5
     - 131.8 to 145.1
     - 300 (plan)
     - top-route-7
   * - lag of clk_h and clk_q behind clk_smp at the lane pins, mean
     - 62.8, 68.2
     - 35.3, 37.2
     -
     - flat-route-6
   * - insertion at lane flops, clk_smp
     - 510.9
     - 307.8
     - 600
     - flat-route-6
   * - insertion at lane flops, worse of clk_h and clk_q
     - 504.5
     - 299.4
     - 715
     - flat-route-6
   * - skew within a domain, worst
     - 29.7
     - 21.8
     - 100
     - flat-route-6
   * - clk_smp against clk_h or clk_q at crossing registers
     - 37.3
     - 24.3
     - 100
     - flat-route-6
   * - clk_smp at the top's registers
     - 424.7 to 478.3
     - 236.4 to 283.5
     -
     - top-route-7

The FF arrivals of top-route-7 come from the layout flow, which loads both
corners in one session. The divided clocks reach the lane pins later than
clk_smp, by the divider's gate, buffer and multiplexer. The lane's own
constraints carry that lag and its range, and its trees are shorter by it
(specification, Clock distribution), so the three clocks meet at the lane's
crossing registers.

Port budgets
------------

A budget is the share of the cycle outside the macro. It counts from the
clock edge as it arrives at the macro's own registers of that clock, taken
at the register nearest their mean arrival, and not from the clock pin.
Sign-off limits the skew among the port registers of a clock to 5% of its
period (clk_smp port skew 13.4 ps in run top-signoff-3). The SoC must
therefore time each interface with the macro's insertion on the macro side
of the path, at both corners. The minimum delay is 0 on every port, so data must
also hold until the edge reaches those registers.

.. list-table::
   :header-rows: 1
   :widths: 38 14 24 24

   * - ports
     - clock (func)
     - func, max and min
     - shift, on scan_clk
   * - adc_valid, adc_data, rst_n
     - clk_smp
     - input 450 ps, 0
     - input 3.0 ns, 0
   * - out_valid, out_data
     - clk_smp
     - output 500 ps, 0
     - output 3.0 ns, 0
   * - cfg_req, cfg_wr, cfg_addr, cfg_wdata, rst_cfg_n
     - clk_cfg
     - input 2.5 ns, 0
     - input 3.0 ns, 0
   * - cfg_ack, cfg_rdata
     - clk_cfg
     - output 2.5 ns, 0
     - output 3.0 ns, 0
   * - scan_in
     - clk_smp (idle)
     - input 100 ps, 0
     - input 3.0 ns, 0
   * - scan_out
     - clk_smp (idle)
     - output 100 ps, 0
     - output 3.0 ns, 0
   * - scan_mode, scan_en
     - static
     - held at 0
     - held at 1

The constraints drive every input from a BUFx4_ASAP7_75t_L and load every
output with 6 fF. The macro's own part of each clk_smp path (520 ps for
the ADC inputs, 470 ps for the outputs) is derived in the specification,
section Budgets. Register port response times, in clk_cfg edges, are in
the interface notes, section Register port.

Resets
------

=========== ========= ======= ===================== ========================================
reset       clock     active  minimum length        resets
=========== ========= ======= ===================== ========================================
rst_n       clk_smp   low     72 clk_smp cycles     all logic on clk_smp, clk_h and clk_q
rst_cfg_n   clk_cfg   low     4 clk_cfg cycles      the clk_cfg half of the register bridge
=========== ========= ======= ===================== ========================================

- Both resets are synchronous and have no synchronizer in the macro. Each
  must come from a flop on its own clock in the SoC reset controller, and
  that clock must run through the whole pulse.
- The power-up pulse of rst_n must last the full 72 cycles, because the
  reset sequencer leaves its unknown power-up state only then (the final
  netlist failed at 70 cycles and passed from 71 in run checks-2). Later, a
  shorter pulse still starts a complete sequence.
- The two resets are independent and may be applied in any order, together
  or overlapping. The two copies need no order either. After power-up or
  scan shift, clk_cfg must run for at least 4 cycles while rst_n holds
  reset_done low, or rst_cfg_n must end before reset_done rises. rst_n
  holds reset_done low from the clk_smp edge after the first that samples
  rst_n low until the pulse ends. The clk_cfg half drops a request level
  left by power-up or scan shift only on its own edges: on the third edge
  after reset_done falls, or on the fourth when the synchronizer of
  reset_done takes the one more cycle that the late column of the response
  tables allows (interface notes, Register port). An rst_cfg_n pulse that
  ends before reset_done rises has dropped the level on its first edge, at
  least 3 clk_cfg cycles earlier, in time for the clk_q half's synchronizer
  to clear before that half can start an access. A level that is not
  dropped reaches the clk_q half, which starts an access with whatever the
  payload registers hold as soon as it sees reset_done high, without a
  request and whatever clk_cfg does from then on, so that an rst_cfg_n
  applied after reset_done rises cannot prevent it.
- The macro signals the end of reset itself. After a pulse of the minimum
  length or longer, internal reset_done rises 31 clk_smp edges after the
  first edge that samples rst_n high. Until then adc_valid is ignored and
  out_valid stays low, and a register request is held, or withdrawn and
  repeated, and performed after reset_done. The first access after both
  resets completes within 25 clk_cfg edges of reset_done.
- The SRAMs keep their contents across rst_n, and software clears the
  correlation accumulators after power-up.

The full sequence and what each reset clears are in the specification,
section Resets, and what each port shows is in the interface notes,
section Resets.

Scan
----

Shift is the only test mode. With scan_mode and scan_en at 1, four clock
multiplexers at the roots of clk_smp, clk_h, clk_q and clk_cfg select
scan_clk, the clock divider holds, every clock gate is held open and every
scan flop takes its scan input. A capture cycle (scan_mode at 1, scan_en
at 0) is not a constrained mode and is not timed.

============================== ====== ============== ==================================== ============
chains                         count  stages         content                              run
============================== ====== ============== ==================================== ============
macro, scan_in[j] to           16     1,415 or       lane j/2 chains 2(j mod 2) and       checks-2
scan_out[j]                           1,416          2(j mod 2)+1, then 130 or 131 top
                                                     flops, 2 to 8 lockup latches
each lane (inside the macro)   4      642 or 643     2,570 scan flops, 4 lockup latches   checks-2
============================== ====== ============== ==================================== ============

- The top's 2,091 scan flops are all on chains. The two divider counter
  flops are the only flops outside them, and they hold in shift.
- Some chains invert (chain 0 once, run top-place-3). The scan shift check
  reads each chain's polarity from the netlist, and no list of them is
  kept.
- The scan shift check passed on the final netlists of both levels (run
  checks-2). It held rst_n and rst_cfg_n low, let clk_smp and clk_cfg run,
  changed scan_in on the falling edge of scan_clk and compared every chain.
- scan_mode selects the clock through a plain AND-OR gate and is set by case
  analysis in both modes, so a change of scan_mode is not timed. It should
  change only while the clocks on both arms are low or stopped, to avoid a
  short pulse. After shift the registers hold shifted data, so rst_n and
  rst_cfg_n must be applied, at least at their minimum lengths and within
  the limit on clk_cfg and rst_cfg_n that Resets gives for scan shift,
  before functional use.

Power and IR drop
-----------------

The macro has one supply pair (VDD, VSS), one voltage domain and no power
switch. Its power pins are the M9 straps of its grid, 1.6 um wide in VDD and
VSS pairs that repeat every 8.0 um, across the whole die.

The macro's IR analysis assumes this bump plan, which the SoC's bump map
must keep over each copy:

- Each rail has bumps on a 50 um square pitch, centered on the die. The
  VDD array is offset by 12.5 um to the west and south of the die center,
  the VSS array by 12.5 um to the east and north, so the two arrays
  interleave at half a pitch.
- Pads are 16 um, and a bump is kept only where its whole pad lies on the
  die.
- The supply is fed at three points 6 um apart on every M9 strap under a
  pad, not at one point a bump, since M9 is thin. The top's layout writes
  these points (``make top-power-sources``).

The specification limits static IR drop to 3% per rail and splits it
between the two levels of the macro, because their drops add:

============================== =========== ================================ ==============
level                          share       result                           run
============================== =========== ================================ ==============
lane                           0.5%        0.39%, the worse rail            lane-signoff-4
top, bumps to the lane pins    2.5%        1.13%, the worse rail            top-signoff-5
macro                          3%          1.52%, the two added
============================== =========== ================================ ==============

The shares count from the feed points under the pads. The specification
gives the SoC no share, so drop ahead of the pads (bumps, package, board)
is outside these figures. The top's sign-off configuration names no feed
points, and the record of top-signoff-3 does not say where its analysis fed
the grid. Both results take the SRAMs at 2 mW (256x64) and 1.5 mW (128x64)
and are estimates. One copy draws 85.8 mW in run top-signoff-3, of which
77.7 mW are the lanes and SRAMs (top-signoff-1), also an estimate.

Routing layers
--------------

Sign-off holds the lane's signals to M6, the top's signals to M7 and its
supply to M9.

====== ============================================================== ==============
layer  use in the macro                                               SoC over it
====== ============================================================== ==============
M1, M2 followpin rails, cell pins, signals on M2                      none
M3-M5  signals, lane pins on M3 and M5, M5 straps                     none
M6     lane signals and straps, nine horizontal bands in each lane    none
       (540 of 1,612 tracks, 33.5%) kept for the top's buses, top
       signals, west-edge pins
M7     top signals over the whole die (the ADC and output buses       none
       cross the lane rows here), M7 straps, south and north pins
M8     supply straps only                                             none
M9     supply straps and power pins                                   bumps
====== ============================================================== ==============

The M6 bands are used by the macro's own top level, and none is left to the
SoC. Band figures are from run flat-route-1.

Views
-----

``make handoff`` builds the views of both levels into
``build/handoff/dfe_lane/`` and ``build/handoff/panaca_dfe/``, and ``make
handoff-check`` compares each with what it describes (run handoff-1).
Corners are SS (0.63 V, 100 C), TT and FF.

=========== ============================================================
view        both levels
=========== ============================================================
GDS         routed layout merged with the kit's cells (and, at the top,
            the lanes); the SRAMs are empty cells
LEF         abstract of the routed layout, pins on the die edge
Liberty     one per corner, each written in a session of its own corner
            from the func constraints without driving cells, source
            latency or crossing uncertainty; the top's with the lanes as
            their Liberty views of that corner
netlist     final netlist without fill, decap and tap cells
SPEF        one per corner; ASAP7 has one set of extraction rules, so the
            three files hold the same wires
SDC         func and shift constraints as committed
=========== ============================================================

- The Liberty views' clock-to-output arcs carry no derate, while their
  setup and hold arcs do. The SoC applies its own derates to the macro.
- The lane's constraints carry the top's clock arrival at the lane pins
  (source latency and crossing uncertainty, chosen by SIGNOFF_CORNER).
  Those lines describe the top and are left out of the lane's views.
- The constraints read the sign-off installation's helper that sets the
  port budgets at the mean clock arrival. An SoC flow without that helper
  must give the budgets the same reference.
- The top's constraints declare clk_h and clk_q on the divider's clock
  buffers (``u_clk_rst.u_h_buf.u_cell/Y`` and ``u_clk_rst.u_q_buf.u_cell/Y``).
- For flat timing, the lane netlist is linked into the top's netlist for
  u_lane0 to u_lane7 and each level's SPEF read by instance path
  (``make timing-flat``).

Release 1.1
-----------

Release 1.1 adds the saturation monitor and spare cells to every lane by a
functional ECO. The macro's ports, outline, pins, pin order, M6 bands,
power grid and port budgets are those of 1.0, and the top's own placement
and wiring are unchanged. The SoC must take again:

- the top's GDS, which now holds the 1.1 lane, and the lane's GDS, LEF,
  Liberty at SS, TT and FF, netlist and SPEF, from ``make handoff`` in
  ``build/handoff/r1_1/``;
- the top's netlist for flat timing, unchanged, linked with the 1.1 lane
  netlist;
- the lane constraints of 1.1, which drop the scan_in multicycle;
- two lane registers for software, SAT_COUNT at lane offset 0x007 and
  SAT_FLAGS at 0x008, and LANE_INFO[15:12], which reads 1 (interface notes,
  Lane registers).

The top's Liberty views of 1.1 are written again with the 1.1 lane views
inside, so their tables differ from 1.0's, and ``make handoff-check-1.1``
compares them with the 1.1 layouts (run checks-3). reg_wdata[31:29] at the lane pins now end at clk_q flops, as
the other bits of the bus do. In the lane, 34 groups of spare cells
(specification, Spare cells) allow a later fix in the metal layers only.

Release 1.2
-----------

Release 1.2 adds a count mask (SAT_MASK) and revision 2 to every lane as a
metal-only ECO on the routed 1.1 lane. Every cell of the lane keeps its
master and place, the spares and fill included, so the lane's base layers
are those of 1.1, and its LEF, ports, pins, pin order, outline and M6 bands
do not change. M6, V5 and every clock net's wiring are those of 1.1. The
top's own placement and wiring are unchanged. An SoC built on the 1.1 base
masks must take again:

- the lane's metal and via masks up to M5 and V4 (the layers that the
  rewiring uses, listed in the specification, section Release 1.2 ECO),
  with the top's GDS, which now holds the 1.2 lane, from ``make handoff``
  in ``build/handoff/r1_2/``;
- the lane's Liberty at SS, TT and FF, netlist and SPEF of 1.2, and the
  top's Liberty views written again with them;
- the top's netlist for flat timing, unchanged, linked with the 1.2 lane
  netlist;
- one lane register for software, SAT_MASK at lane offset 0x009, and
  LANE_INFO[15:12], which reads 2 (interface notes, Count mask).

The lane LEF, the lane constraints and the top's LEF, netlist and
constraints are those of 1.1. Software that leaves SAT_MASK at its reset
value 0xF sees the counts of 1.1.

Typical-only SRAM views
-----------------------

The kit gives fakeram_256x64 and fakeregfile_128x64 one typical Liberty
view each. Every corner reads it, and the constraints derate the SRAM cells
by 10% (0.90 early, 1.10 late) in place of the 5% OCV of other cells. This
has four consequences for the SoC's sign-off:

- Slack of every path into or out of an SRAM, in the lanes and at the top,
  is an estimate at both SS and FF. Hold at the SRAM data pins needs the
  most care, because the one view asks 50 ps at every corner (run
  flat-place-1).
- The port budgets end at registers of the top, not at the SRAMs, so the
  interface timing does not rest on the SRAM views.
- IR drop and power take the SRAMs at assumed figures and are estimates.
- DRC and LVS of the merged GDS do not cover the SRAMs' interiors. Once
  corner views and layouts of the SRAMs exist, both levels must be timed
  and checked again with them.

Open items
----------

- The insertion of clk_cfg and scan_clk is not recorded for any layout.
- No IR analysis has used an SoC bump map, and no run was made on a
  mirrored copy.
- The top's LEF and Liberty have not been read by an SoC flow, only
  compared with the top's own layout and flat timing (run handoff-1).

Release 2.0
-----------

Release 2.0 is a second speed grade of release 1.2 for ADCs that sample
at 1.1 GS/s per sub-ADC. Function, register map, ports, the macro's
outline, its pins and their order are those of 1.2, so the SoC floorplan
and the firmware take it unchanged. Both levels are laid out afresh, so
every mask, view and netlist of the macro is new. The hand-off views come
from ``make handoff-2.0`` in ``build/handoff/r2_0/`` (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the constraints of both modes, for the
top and the lane).

================ ========== ===================== ====================================
clock            period     uncertainty setup,    change against 1.2
                            hold
================ ========== ===================== ====================================
clk_smp          0.908 ns   27.24 ps, 10 ps       1.000 ns in 1.2
clk_h, clk_q     1.816,     54.48, 108.96 ps,     made inside, as in 1.2
                 3.632 ns   10 ps
clk_cfg          5.000 ns   150 ps, 10 ps         unchanged
scan_clk         10.00 ns   300 ps, 10 ps         unchanged
================ ========== ===================== ====================================

The port budgets outside the macro are those of 1.2 in picoseconds (ADC
input 450 ps, channelizer output 500 ps, register port 2.5 ns), so they
take a larger share of the shorter cycle. Flat timing of the 2.0 layouts
at SS in func (run checks-2-0-2) gives:

=========================================== ============ ============
figure                                      SS           FF
=========================================== ============ ============
ADC capture slack inside the macro          +102.2 ps    \-
ADC capture hold                            \-           +22.8 ps
output path slack inside the macro          +67.6 ps     \-
insertion at lane flops, clk_smp            502.6 ps     299.5 ps
insertion at lane flops, clk_h, clk_q       504.9,       297.4,
                                            512.2 ps     305.0 ps
skew, worst domain                          54.8 ps      30.5 ps
                                            (clk_h)      (clk_h)
=========================================== ============ ============

The macro draws 104.55 mW at TT on the workload, with each lane at
10.31 mW, against about 96 mW in 1.2, and the top holds 18.0% SLVT cells
(none in 1.2), so its leakage at SS rises with them. The static IR drop
is 0.75% at the top and 0.387% in a lane, with the supplies ideal at the
top's M6 pins, and the SoC's own grid comes on top. Power and IR rest on
the SRAMs' typical-only views and are estimates, as in 1.2.

Release 2.1
-----------

Release 2.1 is the 2.0 macro in a smaller outline, for SoCs that carry two
copies. Function, register map, clocks, port budgets and the lane are those
of 2.0, so the firmware and the timing budgets outside the macro take it
unchanged. Only the top's layout is new. The hand-off views come from
``make handoff-2.1`` in ``build/handoff/r2_1/`` (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and the constraints of both modes, for the top;
the lane's are those of 2.0).

========================= ==================== ====================
item                      release 2.0          release 2.1
========================= ==================== ====================
die                       259.2 x 287.28 um    243.0 x 268.38 um
area                      74,463 um2           65,216 um2
column pitch              62.208 um            62.208 um
first column from the     10.368 um            2.304 um
west edge
adc_data[0]               x 10.896 um          x 2.832 um
clk_smp, adc_valid        x 129.104, 130.128   x 121.040, 122.064
out_data[0], out_valid    x 10.832, 129.616    x 2.768, 121.552
north edge                y 287.28 um          y 268.38 um
west pins, scan_in[0] to  y 114.640 to         y 107.088 to
scan_out[15]              172.624 um           161.872 um
========================= ==================== ====================

The south and north pins keep their spacing and their offsets in every
column. Against the macro's origin the whole pattern lies 8.064 um further
west, so an SoC that abutted the ADC PHY to the 2.0 south edge places the
2.1 macro 8.064 um further east, or moves the PHY by as much, and needs no
re-pitch. The channelizer's inputs move the same way along the north edge,
which lies 18.9 um lower. The west pins keep their order, spread over the
shorter spine, so their places change, and each is given in the top's LEF.
The edge strips are 2.2 to 2.7 um, so the macro has rows of its own for
port buffers only just inside its edge, and the SoC keeps its own cells
clear of the die edge as before.

Flat timing of the 2.1 layout at SS in func (run checks-2-1-2) gives an
ADC capture slack of +15.4 ps inside the macro (2.0: +102.2 ps), on
adc_valid from its pin at the die center to lane 7's valid register in
column 0, and an output slack of +52.1 ps (2.0: +67.6 ps). The ADC input
budget of 450 ps therefore has little to spare inside the macro, and the
PHY must deliver adc_valid within it. Insertion at the lane flops is
494.4, 496.4 and 500.5 ps for clk_smp, clk_h and clk_q at SS, and the
worst skew 64.5 ps (clk_h).

The macro draws 104.52 mW at TT on the workload, with each lane at
10.31 mW (own cells of the top 10.41 mW, against 10.45 mW in 2.0). The top
holds 0.9% SLVT cells in place of 18.0%, so its leakage is lower. The
static IR drop is 0.65% at the top and 0.387% in a lane, on the supply
model of 2.0, and the SoC's own grid comes on top. Power
and IR rest on the SRAMs' typical-only views and are estimates, as in 2.0.
