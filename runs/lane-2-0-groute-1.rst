Lane 2.0 global route, run 1
============================

The clock tree and global route of the placement of run lane-2-0-place-1,
with the 1.x stage scripts as copied to flow/lane_2_0. Placement looked
sound (setup met, overflow 0.099), so the run went on to the tree and the
global route. To get power and IR drop the lane was also routed, repaired
once and filled by the same scripts, because sign-off's power and ir
checks cannot run on an unrouted DEF. That route is a measurement and not
a closure attempt. Commit e56ba67, with

.. code-block:: text

   make lane-groute-2.0 PNR_THREADS=4
   make lane-trial-2.0 R20_TRIAL_STAGE=4_groute
   make lane-final-2.0 PNR_THREADS=4
   make lane-trial-2.0 R20_TRIAL_STAGE=5_final

and two sign-off runs through scratch configurations that are copies of
signoff/dfe_lane_2_0.toml without the frozen table, one naming the global
route DEF and one the final DEF (``--only power,ir`` and ``--only
power,ir,slack,clocks``, -j 4). ``signoff run signoff/dfe_lane_2_0.toml
--only frozen`` was run on the final DEF against the 1.2 lane.

.. image:: lane-2-0-route-1.png
   :width: 300

Clock tree and global route
---------------------------

Counted from clk_smp at the pin, with the 1.x lag on clk_h and clk_q, the
trees came out at 144, 228 and 213 ps at SS, and the root buffers brought
the mean register latency of all three clocks to 258 ps. At global route
the figures are 258.1, 261.4 and 262.5 ps at SS and 150.6, 148.0 and
150.0 ps at FF.

Global routing had no overflow, with 119,598 um of wire. The lane then
had 17,240 cells on 2,531.9 um2 (61.1% with the SRAM and taps), 2,354 of
them SLVT (13.7%, limit 28%).

Hold repair inserted 1,302 buffers at the tree stage, 482 at global route
and 341 in the routed repair round, and the final lane holds 2,135 of them
among 17,581 cells. At each stage the hold repair stopped short on the
nb_data endpoints. It reported that their buffers would take setup slack
(85 endpoints at the tree stage), which setup repair could not win back,
so it took those buffers out again.

Paths by class
--------------

Setup at SS and hold at FF, func mode, from the trial report of the
global route. The report routes the lane again in its own session, which
reads 1.2 ps worse than the stage's own report (+0.6 ps). A path counts in
every class that it shows. Gain is the estimate for the class's fix.

=========== ======== ================================================= ============================= =====================================
class       SS setup endpoint                                          start point                   what the path holds
=========== ======== ================================================= ============================= =====================================
port, Vt    -0.6     u_lms.cap_lower_i[3]                              nb_data[3]                    4 levels, 151 ps, 101 ps in LVT
logic depth +12.3    u_iq.phase_high[20]                               u_lms.coef[123]               20 levels, 727 ps, 400 ps in LVT
fanout      +14.0    u_skew.g_conv[0].product_high[31]                 u_lms.coef[75]                23 levels, a net of 20 loads
wire        +58.0    xo_data[8]                                        u_offset_gain.xo_data[8]      38 of 112 ps in wire
clock gate  +334.6   u_lms.u_gate.u_icg/ENA                            lane_id[1]                    6 levels
SRAM        +2593.0  u_log.u_ram.u_sram/addr_in[2]                     reg_addr[3]                   4 levels
=========== ======== ================================================= ============================= =====================================

=========== ======== ================================================= =============================
class       FF hold  endpoint                                          start point
=========== ======== ================================================= =============================
port        -22.0    u_lms.cap_lower_q[5]                              nb_data[19]
SI chain    +9.9     u_lms.grad_iq_gain[26]/SI                         u_lms.grad_iq_gain[17]
fanout      +19.0    u_regs.mu[22]/SI                                  u_regs.mu[24]
SRAM        +21.9    u_log.u_ram.u_sram/wd_in[40]                      u_log.word_low[40]
clock gate  +89.8    u_lms.u_gate.u_icg/ENA                            u_regs.est_freeze[4]
=========== ======== ================================================= =============================

57 endpoints miss hold at FF, every one of them an nb_data bit or
nb_valid into the estimator capture (u_lms.cap_lower_*, cap_upper_*,
cap_valid). Every other endpoint keeps about the 10 ps hold margin.

Clock pairs
-----------

Worst setup at SS and hold at FF of each ordered pair, with its own edge
distance, at global route and on the routed lane (extracted wires, the
flow's timing).

======== ======== ======== ============ ============ ========= =========
launch   capture  distance groute setup groute hold  routed    routed
                                                     setup     hold
======== ======== ======== ============ ============ ========= =========
clk_smp  clk_smp  908      +12.3        +9.9         +20.9     +11.3
clk_smp  clk_h    908      -0.6         -22.0        -0.2      -21.5
clk_smp  clk_q    908      +176.8       +25.8        +172.9    +24.9
clk_h    clk_smp  908      +17.1        +11.5        +1.7      +21.1
clk_h    clk_h    1816     +137.4       +9.9         +143.0    +11.8
clk_h    clk_q    1816     +1078.0      +416.3       +1082.0   +417.1
clk_q    clk_smp  908      +8.8         +19.2        +2.2      +18.1
clk_q    clk_h    1816     +104.1       +29.4        +114.0    +27.1
clk_q    clk_q    3632     +285.3       +10.3        +287.3    +11.7
======== ======== ======== ============ ============ ========= =========

- u_lms.acc from clk_q: +104.1 ps at SS from u_regs.mu[5], the step size,
  and +29.4 ps at FF from u_regs.coef_wr_data[13]. The COEF write itself
  (u_regs.coef_wr_index and coef_wr_data) has +936.7 ps at SS.
- u_lms.acc from clk_h: +137.4 ps at SS from u_lms.grad_off_q[13], +10.5
  ps at FF along the chain.
- clk_h and clk_q into clk_smp at SS are the func-mode paths of chain
  tails to scan_out[1] (u_lms.acc[126]) and scan_out[2] (u_regs.pref[0]).

The two-period pairs keep over 100 ps here, against the -21 to -11 ps that
the 1.2 figures scaled to. These figures use the 1.x lag and range at the
lane pins, and only flat timing with a 2.0 top can confirm them.

Ports
-----

Each port is held to the top's 600 ps, which leaves 280.8 ps inside the
lane for a clk_smp port.

============ ======== ======== ============================================
group        SS setup FF hold  worst setup path
============ ======== ======== ============================================
sample       +95.6    +10.8    smp_i[11] to u_in.in_i[11]
xi_data      +94.3    +11.7    xi_data[79] to u_deriv.neighbor[3][7]
nb_data      -0.6     -22.0    nb_data[3] to u_lms.cap_lower_i[3]
lane_id      +251.4   +30.8    lane_id[1] to u_lms.cap_sq[7]
xo_data      +58.0    +59.5    u_offset_gain.xo_data[8] to xo_data[8]
dout         +92.6    +44.9    u_iq.dout_q[2] to dout_q[2]
rst_smp      +96.0    +21.9    rst_smp to u_reset.smp_stage[1]
rst_h        +1020.0  +16.3    rst_h to u_reset.h_stage[1]
rst_q        +2790.0  +12.1    rst_q to u_reset.q_stage[1]
register in  +533.0   +92.8    reg_addr[2] to u_lms.u_gate.u_icg/ENA
register out +2691.0  +56.0    u_regs.reg_rdata[2] to reg_rdata[2]
scan_in      +75.7    +15.3    scan_in[1] to u_deriv.neighbor_prior[0][2]
scan_out     +8.8     +11.5    u_regs.pref[0] to scan_out[2]
============ ======== ======== ============================================

The nb_data window is the one that fails. At sign-off on the routed lane
the input delay counts from the mean clk_smp arrival (261.5 ps at SS), the
capture clock reaches cap_lower_i[3] at 235.3 ps after its edge, and the
crossing takes 110.5 ps of uncertainty and 18.5 ps of setup. That leaves
152.8 ps for the lane's part of the path at SS. At FF the same capture
needs at least 66.3 ps (149.2 ps of capture clock, 47 ps of uncertainty
and 4.2 ps of hold, less the 134.1 ps reference). On the 56 routed paths
the FF delay is 0.35 to 0.45 of the SS delay (0.42 on average), so 66.3 ps
at FF takes 148 to 189 ps at SS. The window is therefore closed for most
of these paths whatever the repair does, and it is the hold buffers that
cost them their setup slack.

Routed measurement
------------------

The route left 0 router and 0 antenna violations. One repair round
followed (228 endpoints under the 9 ps hold margin before, 220 after).

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 119 s
           fail hold/func/FF: -0.013613 ns (at least 0), nb_data[19] to u_lms.cap_lower_q[5]$_DFF_P_/D; 56 of 5439 endpoints miss
           fail hold/shift/FF: -0.016413 ns (at least 0), nb_data[19] to u_lms.cap_lower_q[5]$_DFF_P_/D; 57 of 5439 endpoints miss
   PASS  clocks       22 of 22 items passed, 244 s
   PASS  power        5 of 5 items passed, 634 s
   PASS  ir           2 of 2 items passed, 678 s
   figures: power_mw=10.291 period_ns=0.908 setup_slack_ns=0.002787 hold_slack_ns=-0.016413

- Setup: +2.8 ps at SS (nb_valid into u_lms.cap_valid). Inside the lane
  the worst are +26.3 ps (u_deriv.g_conv[1].deriv[21]) and +28.4 ps
  (u_lms.coef[89] into u_skew.g_conv[1].product_high[31]).
- Hold: every miss, at SS, TT and FF in both modes, is nb_data or nb_valid
  into the estimator capture.
- Clocks: mean arrival 244.8, 247.4 and 246.6 ps at SS, skew 23.6 ps,
  clock slew 23.3 ps.
- Power: 10.29 mW with the SRAM at 2.21 mW (2.90 mW in all with its
  Liberty power), from the top bench's workload on the final netlist.
- IR drop: 0.385% (2.70 mV), against the lane's share of 0.8%.
- Frozen: the outline is that of the 1.2 lane (PASS). All 400 pins and
  the SRAM are where 1.2 has them.

The power and IR figures rest on the SRAM's typical-only model and are
estimates. On the global route DEF both checks stopped with "extraction
found no routed net".

Before and after
----------------

=========================== ================= =================
figure                      1.2 (release-6)   this run, routed
=========================== ================= =================
clk_smp period              1.000 ns          0.908 ns
synthesized cells           14,285            14,350
setup, sign-off SS          +21.9 ps          +2.8 ps
hold, sign-off FF           +10.2 ps          -16.4 ps
SLVT share                  11.3%             13.4%
cell area (um2)             2,589             2,550.6
power                       9.41 mW           10.29 mW
IR drop                     0.42%             0.385%
=========================== ================= =================

Fix plan
--------

- Port (nb_data into the estimator capture, clk_smp to clk_h, one
  period). The window is 152.8 ps at SS against 66.3 ps needed at FF, and
  57 endpoints miss hold by up to 21.5 ps. Vt and size of the port buffer
  and the lane_id selection gain about 15 ps at SS, which is about 6 ps of
  room at FF. Placement gains nothing, since the paths hold under 1 ps of
  wire. The rest needs a budget. Either the top guarantees a minimum
  nb_data arrival of about 30 ps at FF (its spine register and repeaters
  alone give more), which then stands as the -min input delay of nb_data
  and nb_valid and in signoff/dfe_lane_2_0.toml, or the 2.0 top's flat
  timing gives a lag range under the 1.x 56 ps at SS and 37 ps at FF. With
  a 30 ps minimum the hold buffers on these paths (up to 76 ps at SS) are
  no longer needed, so setup gains as well. A clk_smp register ahead of
  the capture is not open, because it puts a stage into the LMS loop.
- Vt and size (the coefficient products of u_iq, u_skew and
  u_offset_gain, and the derivative filter). These meet with +20.9 to
  +28.4 ps on the routed lane, with 384 to 400 ps of LVT delay on each
  path. SLVT on those cells gains about 55 to 60 ps per path, for a few
  hundred cells against the 2,500 that the 28% share still allows.
- Fanout. u_lms.coef bits drive 20 to 35 loads into the partial
  products. A register copy for each consumer keeps every cycle and gains
  about 15 to 20 ps, and the equivalence proof pairs the copies.
- Wire. Only the xo_data outputs have a large wire share (26 of 106 ps,
  +67.3 ps). The xo_data registers placed along their pins gain about
  13 ps.
- Chain tails. scan_out[1] and [2] end on clk_h and clk_q registers deep
  in the lane, at +1.7 and +2.2 ps in func mode. Ending each chain on a
  clk_smp register next to the scan pins, as the heads already are, takes
  the 56 ps of lag range off these paths.
- Restructuring within the cycle. The coefficient products end in ripple
  chains of FAx1 (8 to 10 on the worst paths). A carry-save tree with a
  prefix final adder would gain an estimated 100 ps or more. That needs an
  RTL patch in eco/r2_0/rtl that keeps every register's cycle, proved
  equal to the 1.2 RTL. It is not needed at these figures and is held
  back until flat timing shows the Vt swap short.
- Clock pairs. Every pair meets at the lane level, the two-period pairs
  into u_lms.acc by over 100 ps. No fix is planned until flat timing with
  the 2.0 top.

No fix adds a stage between the lane input register and the coefficient
register or the first product that uses it.

Not checked
-----------

- Flat timing and the ratio report with a 2.0 top were not run, so the
  lag and range at the lane pins are still the 1.x figures.
- Electrical limits, DRC, LVS, the GDS, views and the rest of sign-off
  were not run on the routed lane.
- Hold repair at the tree stage took 1,302 buffers, and no cap on that
  count was tried, because the trial sweeps no setting.
