Panaca-DFE integration notes
============================

Panaca-DFE sits between the two interleaved ADCs of one polarization and the
channelizer, so the demodulator SoC places it twice. Each instance is a
hard macro (``panaca_dfe``) with its own sample clock, register port and
scan chains, and nothing is shared between the two. The macro contains eight
placed lanes (``dfe_lane``) and the top logic on the spine between them.

Clocks
------

==========  ====================  ==================================================
clock       comes from            what the SoC must provide
==========  ====================  ==================================================
clk_smp     ADC PHY               the PHY's sample clock, also the timing reference
                                  of adc_data and out_data
clk_cfg     SoC fabric            the clock of the register master, with no phase
                                  relation to clk_smp
scan_clk    test controller       shift clock, used only with scan_mode high
==========  ====================  ==================================================

clk_h and clk_q are divided from clk_smp inside the macro and never leave it.
Periods are in the specification, section Clocks and modes. In functional
operation scan_mode and scan_en must be tied low.

Resets
------

- rst_n resets everything on clk_smp and the divided clocks. It must be
  driven from a flop on clk_smp in the SoC reset controller, because it is
  timed as an ordinary clk_smp input and has no synchronizer in the macro.
- rst_cfg_n resets only the clk_cfg side of the register port. It must come
  from a flop on clk_cfg in the same way.
- Both are active low and their minimum lengths are in the specification,
  section Resets.
- After rst_n rises, the macro drops ADC rows and holds cfg_ack low until its
  own reset sequence has finished. Software needs no delay of its own,
  because a register access issued early is only held, and completes once
  the macro is ready.
- The two resets may be applied in any order and at any time. A register
  request that crosses a reset is either completed or repeated by the macro,
  as the note Panaca-DFE ports and registers gives in its section Resets.

Ports and budgets
-----------------

The budgets in the interface notes, Panaca-DFE ports and registers, section
Top ports, are the SoC's side of each path, counted from the mean clock
arrival at the macro's port registers.

- adc_valid and adc_data must arrive at the pins within the input budget
  after clk_smp. The PHY is expected to abut the south edge.
- The channelizer gets out_valid and out_data after the macro's output
  budget, so its own capture path must fit in the rest of the cycle.
- The register port pins have the clk_cfg input and output budgets, which
  leave room for a fabric that sits some distance from the west edge.
- The scan pins are timed in shift mode, where the tester has 3 ns of the
  scan_clk period on every port.

Pins
----

Every pin is on the die edge on the listed layer.

=========================================== ====== ===== =================================================
pins                                        edge   layer place
=========================================== ====== ===== =================================================
adc_data                                    south  M7    each lane's 24 bits under its column, both lanes
                                                         of a column together
clk_smp, adc_valid                          south  M7    center of the edge
out_data                                    north  M7    each lane's 28 bits over its column
out_valid                                   north  M7    center of the edge
clk_cfg, rst_n, rst_cfg_n, cfg and scan     west   M6    along the west end of the spine
=========================================== ====== ===== =================================================

Lanes c and 7-c share column c, counted from the west. The die size follows
the frozen lane outline (the specification, section Floorplan) and is
recorded in runs/.

Power and routing
-----------------

- The macro routes signals on M1 to M7. M8 and M9 carry only its power grid,
  and the SoC routes no signal over the macro.
- Supply enters on the M9 straps from bumps on a 50 um pitch over the whole
  macro. The IR analysis of the macro places several source points under
  each bump, so the SoC's bump map must keep that pitch over the macro.
- The static IR drop of lane and top together is held within the limit of
  the specification, section Budgets, measured from the source points under
  the bumps. Drop in the bumps and the package is outside that figure.
- There is one supply pair (VDD, VSS) and no power domain or switch.

Scan
----

The macro has 16 chains, scan_in[j] to scan_out[j]. Chain j runs through two
chains of lane j/2 and then a segment of top flops. In shift mode scan_mode
and scan_en are both high, scan_clk drives every flop through the clock
muxes at the four clock roots, and the clock divider holds. The divider
flops are the only flops outside the chains. The top chains are 1,415 or
1,416 stages long (top placement, run 3).

Views
-----

The lane is hardened once and placed eight times, so its views are built
first and the top is placed and routed against them. ``make handoff`` builds
both levels.

===================== ===================================== ======================================
view                  level                                 built by
===================== ===================================== ======================================
abstract LEF          lane, from the routed lane            make lane-handoff
timing views          lane, SS, TT and FF, extracted wires  make lane-handoff
netlist, SPEF, GDS    lane                                  make lane-handoff
netlist, SPEF, DEF    top                                   make top-final
GDS                   top merged with eight lanes           make top-gds
SDC                   both levels, func and shift           kept in constraints/
abstract LEF          top, for the SoC                      not built yet
timing views          top, for the SoC                      not built yet
===================== ===================================== ======================================

The lane abstract blocks M1 to M5 over the whole lane but for a strip along
the pin edge on the pin layers, so the top can route into the pins. On M6 it
leaves open the bands that the lane keeps free for the top's buses, and
blocks the rest. The SRAM macros have no layout of their own, so they stay
empty cells in every GDS.
