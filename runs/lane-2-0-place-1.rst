Lane 2.0 placement, run 1
=========================

The first placement of the release 2.0 lane. The 1.2 lane RTL (build/r2_0/src)
was synthesized at clk_smp 0.908 ns with the 2.0 constraints, then placed
in the 1.2 floorplan by the 1.x scripts copied to flow/lane_2_0: the frozen
outline of 51.786 x 103.140 um, the pins in their 1.2 places on the north
edge and the SRAM at the south-east corner. The run is a measurement, and
no RTL was changed. It was made at commit e56ba67 with

.. code-block:: text

   make lane-place-2.0 PNR_THREADS=4 SYNTH_THREADS=4
   make lane-trial-2.0 R20_TRIAL_STAGE=2_place
   make lane-check-floorplan-2.0 lane-check-floorplan-bad-2.0 equiv-lane-2.0 equiv-lane-bad-2.0
   make early-lane-2.0 SIGNOFF_CORES=4

The trial report is in build/r2_0/dfe_lane/pnr/reports/trial_2_place.

.. image:: lane-2-0-place-1.png
   :width: 300

Synthesis and floorplan
-----------------------

Synthesis gave 14,350 cells and 2,678 registers, 2,079.3 um2 besides the
SRAM, and met 908 ps by its own layout estimate with nothing to spare.
Before repair, by ideal clocks and fan-out wires, its worst slack was
-102.3 ps. The 1.2 lane had 14,285 cells at 1.0 ns.

- With every register at the area of its scan twin the cells take
  2,274.5 um2, so with the SRAM the frozen outline starts at 55.7%
  utilization (54.0% when it was frozen). The outline is not changed.
- Pins, taps and the nine M6 bands of 60 tracks (540 of 1,612, 33.5%) are
  those of 1.2.
- Four chains of 669, 670, 669 and 670 registers with 7 lockup latches.
  Each chain now begins with its share of the clk_smp registers, so
  scan_in stays a clk_smp input as in the 1.2 constraints, where 1.0
  started chains 0 and 1 on clk_h and clk_q registers.

Placement
---------

Both modes at SS with ideal clocks, parasitics from placement. Placement
gave 15,314 cells on 2,368.4 um2, 58.1% of the core, with 2,223 SLVT cells
(14.5%, limit 28%) and an overflow of 0.099.

A path counts in every class that it shows, so one path can lead two
classes. Slack is in ps.

=========== ======= ==================================================== ====================================
class       setup   endpoint                                             start point
=========== ======= ==================================================== ====================================
logic depth +28.9   u_deriv.g_conv[0].deriv[23] (20 levels)              u_deriv.g_conv[0].difference[0][0]
Vt          +38.9   u_offset_gain.g_conv[1].product_low[19]              u_lms.coef[52]
port        +42.4   scan_out[1]                                          u_lms.acc[126]
wire        +42.4   scan_out[1] (13 of 46 ps in wire)                    u_lms.acc[126]
fanout      +45.5   u_skew.g_conv[0].product_low[29] (35 loads)          u_lms.coef[66]
clock gate  +544.8  u_lms.u_gate.u_icg/ENA                               lane_id[1]
SRAM        +2678.0 u_log.u_ram.u_sram/addr_in[1]                        reg_addr[2]
=========== ======= ==================================================== ====================================

Hold before the tree means little: with ideal clocks clk_h and clk_q carry
only their source lag, and hold repair waits for the tree. The worst FF
hold is -76.0 ps from nb_data[34] into u_lms.cap_upper_i[6]. 386
endpoints fail: xi_data into the exchange capture (119), coefficients into
the log words from clk_smp to clk_q (117), nb_data and nb_valid into the
estimator capture (64), and crossings into clk_h and clk_q.

=========== ======= ==================================================== ====================================
class       FF hold endpoint                                             start point
=========== ======= ==================================================== ====================================
port, Vt    -76.0   u_lms.cap_upper_i[6]                                 nb_data[34]
wire        -30.8   u_log.word_high[34] (clk_smp to clk_q)               u_lms.coef[98]
fanout      -16.8   u_log.word_high[63] (20 loads)                       u_lms.coef[127]
SRAM        -2.6    u_log.u_ram.u_sram/addr_in[6]                        reg_addr[7]
clock gate  +3.5    u_lms.u_gate.u_icg/ENA                               lane_id[2]
=========== ======= ==================================================== ====================================

Clock pairs
-----------

Distance is from a launching edge to the next capturing edge, in ps. Hold
is checked at the same edge for every pair.

======== ======== ======== ========= =========
launch   capture  distance SS setup  FF hold
======== ======== ======== ========= =========
clk_smp  clk_smp  908      +28.9     -2.5
clk_smp  clk_h    908      +162.3    -76.0
clk_smp  clk_q    908      +288.5    -38.5
clk_h    clk_smp  908      +42.4     +26.2
clk_h    clk_h    1816     +107.3    +5.9
clk_h    clk_q    1816     +1098.0   +440.0
clk_q    clk_smp  908      +55.9     +26.7
clk_q    clk_h    1816     +295.9    -2.1
clk_q    clk_q    3632     +294.9    -2.6
======== ======== ======== ========= =========

Into u_lms.acc the worst setup from clk_q is +295.9 ps (from u_regs.mu[38])
and from clk_h +334.5 ps (from u_lms.grad_gain_i[27]).

Ports
-----

Every port keeps the top's 600 ps, so a clk_smp port has 280.8 ps inside
the lane. The slack below is against that budget.

============ ======== ======== ===========================================
group        SS setup FF hold  worst setup path
============ ======== ======== ===========================================
sample       +181.3   +9.0     smp_i[9] to u_in.in_i[9]
xi_data      +216.8   -2.5     xi_data[30] to u_deriv.neighbor[1][6]
nb_data      +162.3   -76.0    nb_data[18] to u_lms.cap_lower_q[4]
xo_data      +89.9    +70.0    u_offset_gain.xo_data[8] to xo_data[8]
dout         +93.9    +48.2    u_valid.window[15] to dout_valid
register in  +673.2   +23.0    reg_addr[2] to u_lms.u_gate.u_icg/ENA
register out +2715.0  +65.3    u_regs.reg_rdata[2] to reg_rdata[2]
scan_out     +42.4    +36.9    u_lms.acc[126] to scan_out[1]
============ ======== ======== ===========================================

Checks
------

- The floorplan check passed 18 of 18 items, and its failing case (scan_en
  on the south edge) failed on the pin sides. The check reads the 1.x
  flow's settings file, whose floorplan values the 2.0 copy shares.
- The placed netlist with its chains is EQUIVALENT to the 2.0 RTL with
  scan_en at 0 (17 s), and the netlist with one AND gate made an OR is
  NOT-EQUIVALENT (22 s).
- Early sign-off gave SIGNOFF PARTIAL with lock, placement (taps), sdc,
  constrained and exceptions passed, in 89 s.
- From a fresh clone with an empty build folder, ``make
  lane-check-floorplan-2.0 lane-check-floorplan-bad-2.0 equiv-lane-2.0
  equiv-lane-bad-2.0 early-lane-2.0`` took 1 minute 40 seconds with four
  threads, synthesis and placement included, and gave the same results
  (lock is not applicable there, since the clone has no shared lock
  folder beside it).

Before and after
----------------

=========================== ================ ===============
figure                      lane-place-2     this run
=========================== ================ ===============
clk_smp period              1.000 ns         0.908 ns
RTL                         1.0              1.2
synthesized cells           13,743           14,350
cells after placement       14,316           15,314
cell area (um2)             2,237.9          2,368.4
worst setup (ps)            +42.1            +28.9
SLVT share                  9.1%             14.5%
placement overflow          0.099            0.099
=========================== ================ ===============

Not checked
-----------

- Power and IR cannot be judged here: sign-off's power and ir checks stop
  on a DEF without routed nets ("extraction found no routed net"). The
  routed lane of run lane-2-0-groute-1 gives them.
- The pin lags and lag ranges in the constraints are the 1.x figures.
  Flat timing of a 2.0 top has not been run.
