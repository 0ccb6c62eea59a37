Panaca-DFE specification
========================

Panaca-DFE is the front end of a satellite capture demodulator. Two 8-way
time-interleaved ADCs (I and Q, 1 GS/s per sub-ADC) deliver one complex
12-bit sample per lane per clk_smp cycle. Lane k handles sub-ADC k of both
converters, which is the full-rate sample 8n+k of row n. Each lane removes
the sub-ADC offset, applies gain, corrects sampling skew with a fixed
derivative filter over the full-rate stream and corrects I/Q gain and phase.
Blind LMS estimators in each lane adapt the eight coefficients at half rate.
The top divides the clocks, exchanges neighbor samples between lanes, runs a
quarter-rate correlation engine and hosts the register port. The output is
eight complex 14-bit samples per cycle, 8 GS/s with no stall.

The design is built in ASAP7 at 1.0 GHz as two levels.

======== ================ ========= ================ ========================
level    module           instances own cells (plan) macros
======== ================ ========= ================ ========================
lane     ``dfe_lane``     8         13,743           1 x fakeram_256x64
top      ``panaca_dfe``   1         7,575            4 x fakeregfile_128x64
======== ================ ========= ================ ========================

The sizing parameter ``DERIV_TAPS`` (odd, 5 to 11) sits in the package
``dfe_pkg``. The top instantiates the lane without a parameter override.
It is 11, the legal value whose lane count came nearest the 23,000 cells
first estimated. No legal value came within 15% of that estimate, so the
cell counts in the table are the measured ones of the first synthesis (see
`Size`_).

Number formats
--------------

All samples and coefficients are two's complement. ``sat_N(v)`` clamps v to
the N-bit signed range. ``>>>`` is an arithmetic right shift (floor).

=============== ====== ============================================ ===========
coefficient     index  format                                       reset value
=============== ====== ============================================ ===========
OFF_I           0      16 bits, 4 fraction bits (LSB 1/16 ADC LSB)   0x0000
OFF_Q           1      as OFF_I                                     0x0000
GAIN_I          2      16 bits, 14 fraction bits (1.0 = 0x4000)      0x4000
GAIN_Q          3      as GAIN_I                                    0x4000
SKEW_I          4      16 bits, LSB S / 2^K sample periods          0x0000
SKEW_Q          5      as SKEW_I                                    0x0000
IQ_GAIN         6      16 bits, 14 fraction bits                    0x4000
IQ_PHASE        7      16 bits, 14 fraction bits                    0x0000
=============== ====== ============================================ ===========

Lane datapath
-------------

For lane k and row n, with x the 12-bit input sample of one converter and
the coefficients of that converter:

#. Offset: ``a = sat_12(x - (OFF >>> 4))``.
#. Gain: ``b = sat_12((a * GAIN + 2^13) >>> 14)``. The value b of both
   converters leaves the lane on ``xo_data`` as ``{b_q, b_i}``.
#. Derivative. Let u[m] be b of full-rate index m = 8n + k, taken from lane
   (m mod 8) of row floor(m / 8). With H = (DERIV_TAPS - 1) / 2,
   ``D = sum over j = 1..H of c_j * (u[m+j] - u[m-j])``.
#. Skew: ``s = sat_14(4*b - ((D * SKEW + 2^(K-3)) >>> (K-2)))``.
#. I/Q: ``dout_i = s_i`` and
   ``dout_q = sat_14((IQ_GAIN * s_q + IQ_PHASE * s_i + 2^13) >>> 14)``.

The outputs carry two fraction bits over the 12-bit input, so a unit gain
and zero corrections give ``dout = 4 * x``.

=========== ========================== =============== ===
DERIV_TAPS  c_1 .. c_H                 S               K
=========== ========================== =============== ===
5           8, -1                      12              18
7           45, -9, 1                  60              20
9           672, -168, 32, -3          840             24
11          2100, -600, 150, -25, 2    2520            25
=========== ========================== =============== ===

These are the central-difference weights of order 2H. D approximates
S = sum 2 j c_j times the derivative of the full-rate signal per sample, so
one SKEW LSB moves the sampling time by S / 2^K sample periods. That is
1/21,845, 1/17,476, 1/19,973 and 1/13,315 at 5, 7, 9 and 11 taps. Because H
is at most 5, the window of row n never reaches beyond rows n-1 and n+1.

Pipeline
--------

Cycles count clk_smp edges from the edge that loads the lane input register
(C0). The top's adc_capture register loads one edge earlier and its
out_stage register one edge after C15, so a row sampled from ``adc_data``
at edge E appears on ``out_data`` after edge E+17.

======== ================== ==================================================
cycles   unit               work
======== ================== ==================================================
C0       lane_in            input register for smp_i, smp_q, smp_valid
C1       dp_offset_gain     subtract offset
C2..C3   dp_offset_gain     multiply by gain, round, saturate
C4       dp_offset_gain     xo register, to the top
C5       top xchg           exchange register, one per source lane
C6       dp_deriv           xi register, from the top
C7       dp_deriv           alignment stage for rows n-1 and n+1
C8..C9   dp_deriv           derivative filter, I and Q
C10..C12 dp_skew            D times SKEW, subtract from the delayed sample
C13..C14 dp_iq              I/Q correction, round to 14 bits
C15      dp_iq              dout register, to the top
C16      top out_stage      out_data register; also returned to the lanes
======== ================== ==================================================

A stage Cn of a row uses the coefficient register value held in the cycle
that ends at edge Cn: OFF at C1, GAIN at C2, SKEW at C10, IQ_GAIN and
IQ_PHASE at C13. The pipeline never stalls.

Valid rule
~~~~~~~~~~

A row is valid when adc_valid is high at its capture edge and reset_done
was already high before that edge. adc_capture forces the data of an
invalid row to zero. ``out_valid`` for row n is the AND of the validity of
rows n-1, n and n+1. The estimators and the correlation engine use only
rows that are valid by this rule. out_data of a row with out_valid low
is not specified.

Exchange
~~~~~~~~

The xchg unit holds one 24-bit register per source lane (exactly one
stage). Lane k input slot j (bits ``[24j+23:24j]`` of xi_data) carries
lane (k + o_j) mod 8 for the offsets o_j = -H..-1, +1..+H, in that order,
so N = 2H slots. From H = 4 on, each other lane needs one slot only, and
the offsets are -H..-1, +1..+(7-H), so N = 7. The lane takes its own index
from the tied input lane_id.

Neighbor results
~~~~~~~~~~~~~~~~

The out_stage registers are returned to the lanes for the skew
estimators. Lane k receives ``nb_data = {y(k+1), y(k-1)}``, each
``{dout_q, dout_i}`` of that lane from the out_stage register (lane numbers
mod 8), and ``nb_valid``, the out_valid register.

LMS estimators
--------------

lms_est runs on clk_h. Each coefficient j has a 32-bit accumulator ACC_j,
and the coefficient is ``ACC_j[31:16]``. A clk_smp coefficient register
loads ``ACC_j[31:16]`` on every clk_smp edge, and the datapath reads only
that register.

Error terms. In each lane, a C16 register holds the lane's own row
(dout_i, dout_q, s_q and the row's validity) aligned with nb_data. Let r be
the row in the C16 registers. From release 2.2 each clk_h edge takes the
two error sets A and B of the table below. Set B has every term of set A
one row older, so the two sets together use every row. Registers behind the
C16 registers hold rows r-1 and r-2 of the own terms and of the lower
neighbor and row r-1 of the upper neighbor.

====== ===== ================ ====================== ======================
lane   set   own terms        lower neighbor y(k-1)  upper neighbor y(k+1)
====== ===== ================ ====================== ======================
1 to 6 A     row r            row r                  row r
1 to 6 B     row r-1          row r-1                row r-1
0      A     row r            lane 7, row r-1        row r
0      B     row r-1          lane 7, row r-2        row r-1
7      A     row r-1          lane 6, row r-1        lane 0, row r
7      B     row r-2          lane 6, row r-2        lane 0, row r-1
====== ===== ================ ====================== ======================

An update is made only when every row of both sets was valid. Releases 1.0
to 2.1 take set A alone and shift its term by MU_j.

Update. Edges are counted in clk_smp cycles from a clk_h edge T.

#. Stage 1 loads the capture registers of both sets at T from the C16
   registers, which took their row from out_stage at T-1, and from the
   registers behind them. The neighbor terms are captured as they arrive,
   and their difference is formed in stage 2.
#. Stage 2 registers the gradients G_j at T+2, with PREF as held then.
#. Stage 3 at T+4 updates ``ACC_j <= sat_32(ACC_j + (G_j >>> (MU_j + 1)))``
   if every row of both sets was valid and coefficient j is not frozen,
   with EST_FREEZE and MU_j as held then.

G_j is the sum of the two sets' terms, sign-extended to 33 bits, one bit
wider than the term of one set. The extra bit of shift averages the two
terms, so a given MU_j gives the same mean step as one set would. With
y_i = dout_i, y_q = dout_q and q_s = s_q of the set's own terms:

===== =========== ================================================
j     coefficient term of one set
===== =========== ================================================
0     OFF_I       ``y_i * 2^16``
1     OFF_Q       ``q_s * 2^16``
2     GAIN_I      ``PREF - y_i^2``
3     GAIN_Q      ``PREF - q_s^2``
4     SKEW_I      ``y_i * (y_i(k+1) - y_i(k-1))``
5     SKEW_Q      ``y_q * (y_q(k+1) - y_q(k-1))``
6     IQ_GAIN     ``y_i^2 - y_q^2``
7     IQ_PHASE    ``-(y_i * y_q)``
===== =========== ================================================

Settling. No settling time or residual error is specified. The figures
below were measured in run lms-settle-1 on the 2.2 RTL and are not limits.
The scene is three complex tones at 0.0721, -0.1883 and 0.2313 cycles per
full-rate sample (400, 300 and 250 LSB) with no noise but the 12-bit
rounding, sub-ADC offsets up to 150 LSB, gains of 0.92 to 1.08, sampling
time errors up to 0.025 sample periods outside lane 0, and an I/Q
imbalance of 1.06 in gain and 4 degrees in phase. From the reset
coefficients, with PREF 2,500,000, MU_A 0x03030A0A and MU_B 0x03030303,
the output came within 1 dB of its final fit to the ideal signal (56.6 dB)
after 65,536 clk_smp cycles, 59.5 us at 0.908 ns. The worst lane's
residuals were:

=============================== =================================
error                           residual
=============================== =================================
offset, I and Q                 0.10 and 0.11 ADC LSB
gain against the lanes' mean    0.073% and 0.076%
sampling time against lane 0    0.0010 and 0.0014 sample periods
I/Q gain                        0.118%
I/Q phase                       0.092 degrees
=============================== =================================

No blind calibration of an 8-way interleave can separate a tone at a
multiple of 1/16 of the full rate, or two tones whose sum or difference is
a multiple of 1/8 of the full rate, from lane errors, because the images
that lane errors make of such inputs fall on the input tones. These inputs
are outside the estimators' range.

The skew estimators of lane 0 never adapt: lane 0 is the timing reference
of both converters, so the eight lanes settle on one common sampling time.
Lane 0's SKEW_I and SKEW_Q can still be written.

LMS loop. We count from the edge that loads the sample into the lane
input register to the edge that loads the new coefficient into the clk_smp
coefficient register. The own row r is in the C16 register after C16, the
capture edge is C17, the gradient C19, the accumulator C21 and the
coefficient register C22: 22 cycles for set A of lanes 1 to 6. A term one
row older adds a cycle, which gives 23 for set B of lanes 1 to 6 and for
the older terms of set A in lanes 0 and 7, and 24 for set B of lanes 0 and
7. The bound is 24. This definition is binding for the bound, in the RTL
assertion and in the model. The stages cannot be deepened.

Register writes. A write to COEF_j loads ``ACC_j <= {wdata[15:0], 16'h0000}``
on both clk_h edges of the lane's acknowledge cycle, the one in its middle
and the one that ends it, and takes priority over an update on the same
edge. A frozen coefficient can be written. The clk_smp coefficient register
follows one clk_smp edge later. Reads of COEF_j return that register,
sign-extended to 32 bits.

Coefficient log
---------------

coef_log (clk_q) writes snapshots of the eight clk_smp coefficient
registers into the lane's fakeram_256x64 as a circular buffer. A snapshot
is two words at word addresses 2s and 2s+1: word 2s holds coefficients 3
down to 0 and word 2s+1 coefficients 7 down to 4, coefficient 0 and 4 in
bits [15:0].

- Every write to LOG_CTRL restarts the decimation count. While
  LOG_CTRL.freeze is 0, the first snapshot falls 4 x (decim + 1) clk_q
  edges after the edge that loads LOG_CTRL, and the next ones follow at
  that period. Log writes therefore use at most half of the clk_q cycles.
- A snapshot takes the coefficient registers as they were just before its
  edge.
- Word 2s goes to the SRAM on the first free clk_q edge after the
  snapshot, and word 2s+1 on the next free edge.
- The write pointer wraps from 255 to 0. That step sets the wrapped bit,
  which stays set until rst_q.

Port sharing. Log writes go first, except that a log-window read that has
waited one cycle takes the next cycle. The displaced word stays in the
snapshot word registers, which need no separate buffer, and is written on
the next free edge. A read therefore waits at most one cycle for the port.

Saturation monitor
------------------

From release 1.1 each lane counts the output rows that one of its own
clamps clipped, so that software can see an overdriven converter or a
runaway coefficient. A clamp clips a sample when the value before
saturation lies outside the clamp's range. A value that lands exactly on
an end of the range is not a clip.

======== ===== ===================================================== ====================
clamp    stage value before saturation                               range
======== ===== ===================================================== ====================
offset   C1    ``x - (OFF >>> 4)``                                   12 bits, I and Q
gain     C4    ``(a * GAIN + 2^13) >>> 14``, the C3 sum as it is     12 bits, I and Q
               saturated into the xo register
skew     C12   ``4*b - ((D * SKEW + 2^(K-3)) >>> (K-2))``            14 bits, I and Q
I/Q      C15   ``(IQ_GAIN * s_q + IQ_PHASE * s_i + 2^13) >>> 14``    14 bits, Q only
======== ===== ===================================================== ====================

dout_i is s_i and passes no clamp of its own. Each clamp's bit is the OR of
I and Q, and the bits travel with the row in registers beside the datapath
(dp_offset_gain, the sample delay of dp_skew, dp_iq), so the row leaves the
dout register at C15 with its four bits {I/Q, skew, gain, offset}. A
neighbor's sample that enters through the exchange brings no bit with it,
although the skew clamp of this lane's row can clip because of it.

sat_monitor (clk_smp) counts and flags the row on the edge after C15, the
edge on which out_stage takes it:

- A row counts only when out_valid of its C15 register is high. Rows left
  invalid by the valid rule are never counted and set no flag.
- SAT_COUNT adds one for a valid row with any bit set and stops at all
  ones.
- Bit j of SAT_FLAGS is set by a valid row with bit j set and stays set
  until software writes 1 to it.
- A write to SAT_COUNT loads it from reg_wdata, so writing 0 clears it.

Write timing. lane_regs decodes the write as for any lane register, and
sat_monitor registers the two write strobes and reg_wdata on clk_q at the
clk_q edge that takes the access. A clk_smp edge detector turns each
registered strobe, which lasts one clk_q cycle, into exactly one clk_smp
pulse, and the load or clear acts on the first clk_smp edge after that
clk_q edge. The register bus pins therefore reach only clk_q flops, as in
release 1.0. Reads go through the existing read multiplexer, and reg_rdata
takes SAT_COUNT and SAT_FLAGS as they stood just before the clk_q edge that
takes the read. The interface notes give the outcome where a write, a read
and a counted row meet.

Reset. rst_smp clears SAT_COUNT, SAT_FLAGS and the edge detector, rst_q
clears the strobes. The clip bits, like the datapath, have no reset, and
out_valid keeps their power-up state from being counted.

Correlation engine
------------------

corr_engine (clk_q) keeps 512 accumulators of 64 bits in four
fakeregfile_128x64 (SRAM r holds product r of II, QQ, IQ and QI).

Snapshots. A staging register loads the out_stage row on the clk_smp edge
before each clk_q edge, and the snapshot S takes it on that clk_q edge. S
is valid only when out_valid and CORR_CTRL.enable were both high at the
staging edge. P is the previous S. Address ``{lag, a, b}`` (7 bits) of
SRAM r adds product r of lane a of S with lane b of S (lag 0) or of P
(lag 1): ``II += S.i[a]*X.i[b]``, ``QQ += S.q[a]*X.q[b]``,
``IQ += S.i[a]*X.q[b]``, ``QI += S.q[a]*X.i[b]``, X being S or P. Sums wrap
modulo 2^64.

Sweep. The engine issues the next address of its sweep in every clk_q
cycle in which CORR_CTRL.enable is set, S and P are both valid, no clear is
waiting or running and no register read takes the read port. Otherwise it
holds its address, so no address loses an update. An update issued in
cycle k reads in cycle k and writes at the end of cycle k+2, in all four
SRAMs. CORR_SWEEPS counts up, saturating, when address 127 issues. Clearing
enable holds the sweep where it is.

Register reads. Only a low-half read of the ACC window takes the read port,
for one cycle. A read of the address that the engine writes in that cycle
waits one cycle. The low half is returned directly, and bits [63:32] go to a
holding register, from which the high-half read is answered.

Clear. A clear acts one clk_q cycle after its write, so the engine can
still issue one address, whose update the clear waits for like every other
update under way. At its start it resets CORR_SWEEPS and the sweep address,
and it then zeroes one address of all four SRAMs per clk_q cycle, 128
cycles in all. The SRAMs have no reset, so software clears them after
power-up.

Registers
---------

The register maps of the top and the lanes, the field rules and the
outcome where requests meet are given in the interface notes, Panaca-DFE
ports and registers, section Registers.

Clocks and modes
----------------

========= ==================== ======== ==========================================================
clock     source               period   what it clocks
========= ==================== ======== ==========================================================
clk_smp   port, ADC PHY        1.000 ns datapath, exchange, output, reset sequencer, divider
clk_h     top divider, 2:1     2.000 ns LMS estimators
clk_q     top divider, 4:1     4.000 ns correlation engine, register bus, lane registers, log
clk_cfg   port, SoC fabric     5.000 ns register port, clk_cfg half of the bridge
scan_clk  port                 10.00 ns every flop, in mode shift only
========= ==================== ======== ==========================================================

- Modes func and shift. In shift, scan_mode and scan_en are 1, four clock
  muxes at the roots of clk_smp, clk_h, clk_q and clk_cfg select scan_clk,
  and the divider counter holds. In func both are 0.
- The divider is a 2-bit counter on clk_smp. Its decoded next state drives
  the enables of two clock gates on clk_smp, so clk_h and clk_q are trains
  of clk_smp pulses, high for half a clk_smp period: clk_h passes every
  second pulse and clk_q every fourth. Each gate output drives its clock
  root through a clock buffer, which carries the generated clock. Because
  every clock derives from clk_smp through gates alone, a zero-delay
  simulation of the RTL or of a netlist fires the registers of all three
  domains on one edge before any of them changes, as the hardware does. A
  divider built from registers would let the clk_h and clk_q registers see
  the new values of clk_smp registers in such a simulation.
- clk_h and clk_q rise on the same clk_smp edge. The divider holds both
  enables low in reset, and reset_done rises on a clk_smp edge on which both
  clocks rise. clk_h therefore rises on edges an even number of cycles after
  that edge, and clk_q on multiples of four.
- Paths among clk_smp, clk_h and clk_q are synchronous with no exception.
  Only the clk_cfg crossings in cfg_bridge carry exceptions.
- Clock gates (kit ICG behind a wrapper, test enable on scan_en) sit at the
  root of the estimator bank (clk_h), the coefficient log (clk_q) and the
  correlation engine (clk_q). Each opens while its function is enabled,
  while its domain reset is asserted, and while a register access to its
  branch is pending.
- The estimator gate opens for any coefficient not frozen (lane 0's SKEW_I
  and SKEW_Q count as frozen), for the rst_h leaf, for a write to
  EST_FREEZE or COEF_j in its reg_sel cycle and for the coefficient write
  strobe of the acknowledge cycle.
- The log gate opens while LOG_CTRL.freeze is low and for rst_q, a LOG_CTRL
  write, a log-window read and a log word not yet written. The engine gate
  opens for CORR_CTRL.enable and rst_q, and stays open through a clear, the
  updates under way, a register read and until both snapshots have taken
  an invalid row.

Register bridge
---------------

cfg_bridge passes the request level from clk_cfg to clk_q and the
acknowledge level back, each through a two-flop synchronizer, and brings
reset_done into clk_cfg through a third. The synchronizers have no reset.
rst_cfg_n is used directly as the synchronous reset of the clk_cfg half.

- The clk_cfg half takes cfg_wr, cfg_addr and cfg_wdata into its payload
  registers while it is idle and holds them while its request is up. The
  payload registers have no reset.
- It drops its request at the acknowledge.
- If it sees reset_done low on the edge on which it also sees the
  acknowledge, reset_done wins. The request is withdrawn and issued again
  once reset_done is seen high.
- It drops its request in every state on a clk_cfg edge on which it sees
  reset_done low. A request left by power-up or scan shift in a half that
  rst_cfg_n has not yet reset therefore never reaches the registers,
  provided that clk_cfg runs for at least 4 cycles while rst_n holds
  reset_done low, or that rst_cfg_n ends before reset_done rises
  (integration notes, Resets). Otherwise the request can stay up, and the
  clk_q half performs it once it sees reset_done high.

Resets
------

rst_n (active low) resets the clk_smp, clk_h and clk_q logic. It is
synchronous to clk_smp and timed as a clk_smp input. rst_cfg_n resets the
clk_cfg half of cfg_bridge and is synchronous to clk_cfg. Every flop has a
synchronous reset or none.

Sequence of rst_n
~~~~~~~~~~~~~~~~~

clk_rst runs the sequence on clk_smp. Let L be the first clk_smp edge that
samples rst_n low and P the first that samples it high again.

#. Drain. reset_done falls at L+1. The register bus starts no new access,
   while an access under way completes. Clocks and logic keep running until
   the drain ends at L+66, so that an acknowledge raised before reset_done
   fell reaches cfg_ack, or the clk_cfg half sees reset_done low first,
   before any register is reset.
#. Hold. The reset sources of rst_smp, rst_h and rst_q are asserted at
   L+67. The divider stops at its next count of 3, so both clocks can
   still rise on L+67, and clk_h once more before L+70. Count 3 holds both
   clocks low, so neither gets a short cycle. The clk_h and clk_q logic
   then stops with its clocks. Hold lasts while rst_n is low.
#. Release. The divider restarts. Edge 0 of the release, the first edge on
   which clk_h and clk_q rise, is P+3 when rst_n was low for at least 71
   edges. After a shorter pulse it is L+74, because the sequencer
   stretches the pulse.

Release edges are counted in clk_smp cycles from edge 0:

======= ==================================================================
edge    event
======= ==================================================================
15      rst_h and rst_q sources released, on an edge that no clk_h or
        clk_q register samples
24      rst_smp source released
28      lane clk_smp leaves free, reset_done rises
======= ==================================================================

reset_done therefore rises at P+31 after a pulse of 71 edges or more, and
at L+102 after a shorter one. Each reset tree has one register per lane and
domain at the top and RST_DEPTH_LANE = 2 registers in the lane. The lane's
rst_q leaves see exactly 4 clk_q edges of reset, and its rst_h leaves at
least 8 clk_h edges. The clk_h and clk_q logic runs on from its state
before the hold until its reset leaves assert in the release, so a running
log can write one more snapshot.

The minimum length of rst_n is 72 clk_smp cycles: the sequencer's drain
timer, its divider stop and its input register must all see the reset to
leave an unknown power-up state. Once the logic has been reset, a shorter
pulse still starts a complete sequence. rst_n low again before reset_done
rises, on the last edges of the release too, is allowed, and reset_done
then rises no later than after that last pulse alone.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

========= ====================================================================
reset     lane registers cleared
========= ====================================================================
rst_smp   the valid pipeline and the validity of the estimator row registers,
          and from release 1.1 SAT_COUNT, SAT_FLAGS and the monitor's edge
          detector
rst_h     the accumulators, to the coefficient reset values, and the stage 1
          and stage 2 valid flags
rst_q     the configuration registers, reg_ack, the coefficient write strobe,
          the decimation count, the write pointer, the wrapped bit, the
          pending log words and the read state, and from release 1.1 the
          monitor's write strobes
========= ====================================================================

At the top, rst_q clears the register hub's access state, CORR_CTRL,
SCRATCH, the engine's valid flags, sweep address, clear state and
CORR_SWEEPS, and the acknowledge level of the bridge's clk_q half.

The datapath, the coefficient registers, the captured terms, the
gradients, the snapshot words, the holding registers, reg_rdata and, from
release 1.1, the clip bits and the monitor's write data have no reset. The coefficient registers follow the accumulators one clk_smp edge
later, so they hold the reset values before rst_smp is released. SRAM
contents are kept across rst_n.

rst_cfg_n
~~~~~~~~~

rst_cfg_n alone resets only the clk_cfg half of the bridge. Configuration
sits in clk_q registers and is kept. Because the payload registers have no
reset, a clk_cfg reset during an access cannot mix old and cleared payload
bits. After rst_cfg_n the clk_cfg half accepts no request until it has seen
the clk_q half idle for 8 clk_cfg cycles and reset_done high. The minimum
length of rst_cfg_n is 4 clk_cfg cycles.

No port accepts a transfer while the logic behind it is in reset. What each
port shows during and after each reset is given in the interface notes,
section Resets.

Ports
-----

The port tables of the top and the lane, their budgets, the register port
protocol and the lane register bus are given in the interface notes,
Panaca-DFE ports and registers. The derivation of the budgets is in
`Budgets`_.

Floorplan
---------

Lane. The outline is 1:2 (width to height). Its area is the first
synthesized area (cells with scan flops, plus the SRAM) at 54% starting
utilization, and it is fixed at RTL freeze. All pins sit on the north edge
of the lane's own frame, grouped in the order of the lane port table. The
clocks sit in the middle. West of them are the resets, the strap, the
sample inputs and the exchange, and east of them the neighbors, the
result, the register bus and scan, which splits the 398 pins into 223 and
172. Pins alternate between M3 and M5 in bit order. The datapath lies
within about 40 um of the pin edge, the estimators in the middle, and the
log SRAM at the south end against the east edge (R0, pins facing the
logic). The lane routes M1 to M6. Its grid has M1 and M2 followpins and M5
and M6 straps, with the power pins on M6. Horizontal M6 routing blockages
keep one third of the lane's M6 tracks for the top's buses, in nine bands
centered between the M6 strap pairs. At 11 taps they are bands of 60
tracks, 540 of 1,612 (33.5%, lane placement, run 2).

Top. A horizontal spine runs between two rows of four lanes. The south row
holds u_lane0 to u_lane3 from west to east (R0, pins facing north) and the
north row u_lane7 to u_lane4 (MX, pins facing south). Lanes c and 7-c face
each other across the spine at the same x, so each column's spine segment
holds both lanes' adc_capture and out_stage registers, and every lane lies
within three columns of its six neighbors. The spine holds clk_rst, reg_hub
and corr_engine with its four SRAMs at its center and cfg_bridge at its
west end.

Each exchange register is placed halfway between the farthest lane pins
that it joins, which at 11 taps is the die center for every register. The
capture registers of lanes c and 7-c are placed along the south side of
column c's spine segment and their output registers along the north side.

With a lane of W x H, channels of 10 um between lanes (at most 12) and a
10 um strip of rows for port buffers along each die edge, the die is
(4W + 3 x 10 + 2 x 10) wide and (2H + spine + 2 x 10) tall. The plan's
60 x 120 um lane and a 45 um spine give 290 x 305 um. The frozen lane of
51.8 x 103.1 um and a spine raised to 60.5 um for routing give
259.2 x 287.3 um (top placement, run 3).

Pins. adc_data enters on the south edge with each lane's 24 bits under its
column and clk_smp at the center, out_data leaves on the north edge in the
same way, and the register port, resets, clk_cfg and scan sit on the west
edge. The top routes M1 to M7. Over the lanes it has all of M7 and its
third of M6, so the ADC and output buses cross the lane rows on M7. M8 and
M9 carry power only. The top grid has M7, M8 and M9 straps joined to each
lane's M6 straps, and supply enters on M9 from bumps 50 um apart. For IR
analysis the supply is fed at several points on the M9 straps under each
bump's pad, not at one point a bump, since M9 is thin.

Clock distribution
------------------

clk_smp, clk_h and clk_q leave clk_rst at the spine center and run along
the spine on three identical trunks to four column taps. Each tap serves the
two lanes of its column and its spine segment. clk_h and clk_q leave the root
later than clk_smp by the divider's clock gate, buffer and multiplexer, and
no delay is spent on clk_smp at the top to match it.

The balance is made inside the lane. The lane's constraints give clk_h and
clk_q the lag behind clk_smp that the top gives them at the lane pins, as
source latency for the corner being timed, and the lane builds all three
trees to one mean arrival counted from clk_smp at the pin (250 ps at SS). The
divided trees therefore come out shorter by the lag. The difference is made
of buffers at the clk_smp root, which are cells like the divider's, so the
two follow each other over corners. A balance of wire against the divider's
cells would drift between SS and FF. Moving the match to the top would need
a gate, buffer and multiplexer in the clk_smp path there, which adds
insertion to every top register for no gain at the lane.

Each divided clock runs on a trunk of its own, so the lag differs between
lanes and the top's 5% derates widen it further. The lane's constraints add
the rest of that range as uncertainty on every crossing between two of the
three clocks. In shift the top's root multiplexers put scan_clk on all three
pins, and the lane's shift constraints create it once for each pin (scan_clk,
scan_clk_h, scan_clk_q) so that the same lag and range apply. Sign-off reads
one corner a session and names it in SIGNOFF_CORNER, and the lane's layout
flow reads each corner's modes the same way. The lane's timing views leave
the source latency and the range out, because the top propagates its own
clocks to the lane pins.

====== ===== ============== ============== ==========
corner mode  clk_h lag (ps) clk_q lag (ps) range (ps)
====== ===== ============== ============== ==========
SS     func  65.7           66.7           56
TT     func  47.7           47.7           44
FF     func  37.0           36.5           37
SS     shift 56.1           57.2           70
TT     shift 42.1           42.2           53
FF     shift 33.8           33.4           43
====== ===== ============== ============== ==========

The lag moves by up to 7 ps from one routed top to the next, because the
top's trees follow each new lane view. The lags are therefore the mean over
the eight lanes and over the flat timing of runs flat-route-1 to
flat-route-4. The range is the late lag less the mean, or the mean less the
early lag, whichever is larger, over every lane and those runs, plus 2 ps.
``make timing-lag`` checks that the flat timing of the current layouts stays
inside these figures.

The top brings clk_smp to the farthest lane pin in at most 300 ps at SS.
In run flat-route-5 the flat clock report reads 507 ps of clk_smp insertion
and 495 and 502 ps of clk_h and clk_q at lane flops at SS, against limits of
600 and 715 ps, and an arrival difference at crossing registers of at most
46 ps at SS against 100 ps. SRAM clock pins hang on the register tree of
their domain.

Budgets
-------

- ADC input: 1000 - 450 - 30 = 520 ps from the pin to the capture register,
  over at most about 170 um of M7.
- Output: 1000 - 500 - 30 = 470 ps from the output register to the pin.
- Lane to top and top to lane: a full clk_smp cycle per hop, of which the
  spine register's clock-to-output and the repeated wire take 600 ps
  whatever the clock. That leaves the lane 1000 - 600 - 30 = 370 ps between
  a pin and its register. A clk_h or clk_q port gets the same 600 ps,
  because it can also meet a clk_smp register. lane_id is tied beside its
  pin and gets 50 ps.
- IR drop: the 3% per rail is shared as 0.5% in the lane and 2.5% at the
  top, because the drops of the two levels add and the top carries the path
  from the bumps to the lanes. For IR analysis each fakeram_256x64 draws
  2 mW and each fakeregfile_128x64 1.5 mW.
- Vt: LVT for flops and clock buffers, SLVT only where slack needs it, at
  most 28% of cells at each level.

Scan
----

Each lane has four chains on scan_in[3:0] and scan_out[3:0], and the top
has sixteen. Top chain j runs through lane j/2's chains 2(j mod 2) and
2(j mod 2)+1 and then a segment of top flops. Chains are declared in the
RTL, with scan_out tied low there, and stitched by placement. A chain that
changes clock tree gets a lockup latch, and no chain ends on a
synchronizer's first stage. The divider counter flops are not scanned and
hold in shift.
From release 1.1 every lane chain begins on a clk_smp flop (see Release 1.1
ECO).

Size
----

The first synthesis (slow corner, registers kept, flops with scan twins)
gave these lane counts, with the SRAM counted as one cell:

========== ======== ========= ============= ===================
DERIV_TAPS cells    registers area (um2)    area with scan (um2)
========== ======== ========= ============= ===================
5          11,584   2,154     1,680.6       1,837.6
7          12,324   2,312     1,785.2       1,953.7
9          12,961   2,458     1,887.6       2,066.7
11         13,743   2,570     1,995.4       2,182.8
========== ======== ========= ============= ===================

Every length met 1 GHz by the synthesis estimate, so timing did not decide.
11 taps came nearest the first estimate of 23,000 cells, at 40% below it,
so 13,743 cells is the planned lane size. The top has 7,575 cells of its
own, 42% below its estimate of 13,000, and that count is its planned size.
Scan stitching adds only lockup latches and scan-out buffers. The eight
lanes and the top come to about 117,500 synthesized cells, where the
requirements estimated about 197,000 placed cells. Nothing was added to
reach a size. The SLVT share at synthesis is 6.9% in the lane and 0.4% at
the top.

Release 1.1 ECO
---------------

Release 1.1 adds the saturation monitor and spare cells to the routed 1.0
lane by a functional ECO, so the 1.0 RTL, constraints and scripts stay as
they are and still rebuild the 1.0 databases. The 1.1 changes to sources
are patches that make applies to a copy of the tree. The top, its RTL and
its layout do not change. Its 1.1 GDS only takes the 1.1 lane in.

The ECO stage starts from a copy of the released lane database, whose DEF
must match the release record's checksum, and runs these steps:

#. The patched RTL is synthesized with the same script. The fan-in cones
   of the new registers and of the changed ones (reg_rdata, whose read
   multiplexer gains two offsets) are copied into the database, with
   register names as the link between the two netlists. Cone inputs join
   the nearest net of the driving register's or port's buffer tree, and
   the gates of the old cone that drive nothing any more are removed.
#. Spare cells are placed on a grid, chains 0 and 1 get clk_smp heads, and
   every new scan flop is stitched into a chain.
#. New cells are legalized with every start cell locked, and only new
   paths are repaired.
#. Changed nets are routed again incrementally, then fill, extraction and
   the views follow as in 1.0.

New clock sinks hang on the nearest leaf net of their tree. Where a leaf
would take more than two new sinks, they go on a new buffer beside that
leaf's buffer, so that clock slew stays within its limit.

Spare cells
~~~~~~~~~~~

The spares are 2% of the lane's 16,656 logic cells (fill, decap, taps and
the SRAM left out). They stand in 34 groups on a 5 x 8 grid with a pitch
of 10.357 um by 12.893 um, centred in each grid cell. The six grid points
on the SRAM and its halo get no group.

=================== ============================ ===== =====
kind                cell                         group total
=================== ============================ ===== =====
two-input NAND      NAND2x1_ASAP7_75t_L          1     34
two-input NOR       NOR2x1_ASAP7_75t_L           1     34
inverter            INVx1_ASAP7_75t_L            1     34
buffer              BUFx2_ASAP7_75t_L            1     34
AOI21               AOI21x1_ASAP7_75t_L          1     34
OAI21               OAI21x1_ASAP7_75t_L          1     34
XOR2                XOR2x1_ASAP7_75t_L           1     34
multiplexer         AO22x1_ASAP7_75t_L           1     34
scan flop           SDFHx1_ASAP7_75t_L           1     34
tie low             TIELOx1_ASAP7_75t_L          1     34
=================== ============================ ===== =====

- Every gate input and each flop's D sit on the group's tie cell. Gates and
  tie cells are kept out of optimization.
- The libraries have no two-input multiplexer, so AO22 with the group's
  inverter on the select serves as one.
- The spare flops are on the chains like any other scan flop, with SE on
  scan_en and the clock on a nearby clk_smp leaf, so the scan and floorplan
  checks hold and the chains stay balanced.
- Cells are named spare_ROW_COLUMN_KIND. reports/spare_cells.txt of the
  ECO's final stage lists every place.

A metal-only fix lifts the inputs that it needs off the tie net and wires
them and the output in the metal and via layers only. A spare flop takes
new data on D and keeps its clock, its scan connection and its place.

Chain heads
~~~~~~~~~~~

In 1.0, chain 0 began on a clk_h flop and chain 1 on a clk_q flop, and the
func constraints gave scan_in a setup multicycle for them. In 1.1 every
chain begins on a clk_smp flop. Chains 0 and 1 have a spare clk_smp scan
flop and a lockup latch ahead of their old heads, so scan_in is timed as
any clk_smp input and the 1.1 constraints drop the multicycle. The four
chains hold 678, 677, 677 and 678 flops.

ECO bounds
~~~~~~~~~~

The lane's 1.1 sign-off holds the ECO to goals derived from its content.

============== ============ ===========================================================
figure         bound        derivation
============== ============ ===========================================================
cells added    1,278-1,733  932 imported cells, 340 spare and tie cells and 6 cells at
                            the chain heads at least; repair may add up to three cells
                            for each of the 136 new or changed registers, and each new
                            clock leaf buffer serves at least three of the 142 new sinks
cells removed  221          exactly the gates of the old read multiplexer that the
                            import leaves without a load
cells resized  0            start cells are held through repair
cells moved    0            start cells are locked through legalization
nets rerouted  3,150        about 2,100 new or changed nets, and half as many again for
                            neighbours that the router takes up
============== ============ ===========================================================

RTL freeze
----------

The RTL is frozen at commit 02f9f5c. The bench then passed all eleven runs
on the RTL, sign-off's coverage check passed on both levels (100% of lines
and 99.6% of branches at the top, the scan_mode branch being the one not
reached), and the mutant bars were met. The lane outline is fixed from that
RTL's first synthesized area at 54% starting utilization: 51.786 x
103.140 um (5,341 um2). The top die that follows, with 10.4 um channels
and a 60.5 um spine, is 259.200 x 287.280 um (74,463 um2). An RTL change
after the freeze needs a reason from a report, a review or a failing test,
and the outline stays as it is unless such a change outgrows it.

Release 1.2 ECO
---------------

Release 1.2 adds SAT_MASK and REVISION 2 to the routed 1.1 lane by
rewiring spare cells in metal. No cell is added, removed, resized or moved.
The fix is a list of connections in flow/lane_eco_1_2/rewire.txt that the
ECO stage applies to a copy of the 1.1 final database. It connects 147 pins
of 49 spare cells, moves 12 pins of existing cells and creates 45 nets. The
1.2 RTL patch describes the same function and is proved equal to the
rewired lane.

Logic
~~~~~

The mask sits in the four usable spare flops nearest the monitor. The flop
of group 5, 3 is not used, because its QN net has M6 wiring. Each flop
keeps its clock, scan enable and place, and its QN net stays on the chain
and gains the mask loads. D takes the complement of the next value, so D is
low while rst_smp is asserted and the mask resets to 0xF. The RTL holds the
register as its complement (mask_off, reset 0) for the same reason.

Signals in the table:

- mask[j] is the QN net of the flop of bit j, clip[j] the inverse of the
  dout_clip[j] QN net, strobe and seen the flags strobe and its clk_smp
  copy, idx0 the register u_regs.coef_wr_index[0], and a the request's
  reg_addr.
- read_value[j] is the existing read multiplexer term of reg_rdata bit j
  ahead of the log window select.
- AOI21 with both A inputs on one net acts as a two-input NOR and OAI21
  wired the same way as a NAND. A NOR2 whose B input stays on the tie net
  is an inverter. AO22 with B1 and B2 on one net is an AND-OR and, with B1
  and B2 on the tie, an AND.

=============== ===== ========== ====================================================
cell            group place (um) function
=============== ===== ========== ====================================================
spare_5_2_flop  5, 2  26.7, 70.7 holds !mask[0], QN = mask[0]
spare_5_1_inv   5, 1  14.0, 71.0 !mask[0]
spare_5_1_oai21 5, 1  14.9, 71.0 rst_smp | !load & mask[0]
spare_5_1_buf   5, 1  14.2, 71.0 strobe_data[0], hold delay
spare_5_1_aoi21 5, 1  14.5, 71.0 D = !(rst_smp ? 1 : load ? strobe_data[0] : mask[0])
spare_4_3_flop  4, 3  36.6, 58.0 holds !mask[1], QN = mask[1]
spare_4_4_inv   4, 4  45.1, 58.6 !mask[1]
spare_4_3_oai21 4, 3  36.2, 58.9 rst_smp | !load & mask[1]
spare_4_3_buf   4, 3  35.0, 57.5 strobe_data[1], hold delay
spare_4_3_aoi21 4, 3  35.3, 57.5 D = !(rst_smp ? 1 : load ? strobe_data[1] : mask[1])
spare_4_2_flop  4, 2  22.0, 58.6 holds !mask[2], QN = mask[2]
spare_5_3_inv   5, 3  34.8, 71.3 !mask[2]
spare_5_2_oai21 5, 2  25.3, 71.3 rst_smp | !load & mask[2]
spare_4_2_buf   4, 2  24.6, 58.0 strobe_data[2], hold delay
spare_4_2_aoi21 4, 2  24.2, 57.0 D = !(rst_smp ? 1 : load ? strobe_data[2] : mask[2])
spare_4_1_flop  4, 1  20.0, 56.2 holds !mask[3], QN = mask[3]
spare_4_1_nor2  4, 1  14.0, 57.5 !mask[3]
spare_4_1_oai21 4, 1  15.0, 57.5 rst_smp | !load & mask[3]
spare_4_1_buf   4, 1  14.3, 57.5 strobe_data[3], hold delay
spare_4_1_aoi21 4, 1  14.3, 58.3 D = !(rst_smp ? 1 : load ? strobe_data[3] : mask[3])
spare_5_2_aoi21 5, 2  24.8, 71.0 strobe & idx0
spare_5_2_mux2  5, 2  26.7, 71.0 load = strobe & idx0 & !seen
spare_5_2_nor2  5, 2  24.1, 70.7 strobe & !idx0, to eco_16828 B
spare_4_3_inv   4, 3  35.4, 58.3 !rst_smp
spare_4_3_nor2  4, 3  34.6, 57.8 clip[0]
spare_4_3_nand2 4, 3  34.8, 58.3 !(clip[0] & mask[0]), to eco_16980 A
spare_5_3_nor2  5, 3  34.5, 70.5 clip[1]
spare_5_3_nand2 5, 3  34.1, 70.5 !(clip[1] & mask[1]), to eco_16980 B
spare_5_2_inv   5, 2  24.4, 71.0 clip[2]
spare_5_2_nand2 5, 2  23.8, 70.7 !(clip[2] & mask[2]), to eco_16980 C
spare_4_2_inv   4, 2  24.2, 57.5 clip[3]
spare_4_2_nand2 4, 2  24.3, 57.8 !(clip[3] & mask[3]), to eco_16980 D
spare_4_2_nor2  4, 2  22.7, 57.2 !a2 & !a1
spare_4_4_nand2 4, 4  44.7, 57.5 !(a[9:4] == 0)
spare_4_4_nor2  4, 4  45.0, 57.5 a[9:4] == 0 & a3
spare_4_4_oai21 4, 4  46.0, 57.5 !(a[9:1] == 4)
spare_5_3_oai21 5, 3  36.0, 71.3 !(reg_sel & reg_wr & !rst_q)
spare_5_3_aoi21 5, 3  35.0, 71.3 write & a[9:1] == 4, to flags_strobe D
spare_3_3_nor2  3, 3  34.8, 45.6 a == 0x009
spare_4_3_mux2  4, 3  36.7, 58.3 read_value[0] | is 0x009 & mask[0]
spare_3_2_mux2  3, 2  26.9, 44.8 read_value[1] | is 0x009 & mask[1]
spare_3_3_mux2  3, 3  35.9, 45.1 read_value[2] | is 0x009 & mask[2]
spare_4_2_mux2  4, 2  25.4, 53.5 read_value[3] | is 0x009 & mask[3]
spare_3_3_nand2 3, 3  34.1, 45.9 !(a[9:2] == 0)
spare_4_2_oai21 4, 2  24.5, 58.3 a1 | a0
spare_3_3_oai21 3, 3  35.6, 45.9 !(read_value[12] & a != 0)
spare_3_3_inv   3, 3  34.8, 45.9 read_value[12] & a != 0
spare_3_2_inv   3, 2  24.2, 45.4 !read_value[13]
spare_3_2_oai21 3, 2  24.7, 46.7 read_value[13] | a == 0
=============== ===== ========== ====================================================

The counted row keeps its 1.1 gates. The AND4 eco_16980 takes
!(clip[j] & mask[j]) instead of !clip[j], so the net eco_net_03579 at
eco_16985 A3 becomes the masked clip and the count enable keeps its shape.
Bit 12 of LANE_INFO loses the offset 0 term and bit 13 gains it, which
turns REVISION from 1 to 2.

Write path
~~~~~~~~~~

Every spare flop is a clk_smp flop, so there is no third clk_q strobe. A
SAT_MASK write rides the SAT_FLAGS strobe instead.

#. The strobe decode widens to a[9:1] = 4, offsets 0x008 and 0x009. The
   spare decode drives flags_strobe D, and the old AND2 eco_27539 is left
   without a load.
#. u_regs.coef_wr_index[0] loads reg_addr[0] on the same clk_q edge as the
   strobe and holds it for the clk_q cycle.
#. On the first clk_smp edge after that clk_q edge, the pulse
   strobe & !seen loads the mask from strobe_data[3:0] when idx0 is 1 and
   clears flags when idx0 is 0. The clear net eco_net_03426 keeps its seven
   loads, and only the AND2 eco_16828 that drives it moves its B input.

No lane input pin gains a clk_smp endpoint. The address and write decodes
end at flags_strobe and at reg_rdata, both clk_q registers, and the mask
read is a clk_smp to clk_q path like the SAT_FLAGS read.

Spares left
~~~~~~~~~~~

============== ===== ==== ====
kind           total used left
============== ===== ==== ====
NAND2          34    6    28
NOR2           34    7    27
inverter       34    8    26
buffer         34    4    30
AOI21          34    6    28
OAI21          34    9    25
XOR2           34    0    34
AO22           34    5    29
scan flop      34    4    30
============== ===== ==== ====

Groups 4, 2 and 4, 3 have only their buffer and XOR2 left, and groups 5, 2,
5, 3 and 3, 3 are close to that. A later fix near the monitor should look
to groups 3, 2, 4, 4, 5, 1, 5, 4, 6, 2 and 6, 3.

Timing budget
~~~~~~~~~~~~~

The 1.1 figures come from the router's timing with the 1.1 final database,
its extracted SPEF and the 1.1 constraints, which carry the 5% derates and
the crossing uncertainty (47 ps of FF hold between clk_q and clk_smp). For
1.2 the list is applied to a scratch copy of the database, the 44 existing
changed nets lose their SPEF entries, and every changed net is estimated
from placement. The unchanged nets keep their extracted parasitics. Where
the worst path of an endpoint starts at a lane input pin (the register bus
rows, and hold on the read rows), the figures are the 1.1 sign-off slacks
plus the change that this estimate gives, because the router's own run
has no port budgets. Setup is SS func and hold the worse of FF func
and FF shift. Slacks are in ps, and the wire is the longest new or
lengthened net of the path in Manhattan length between pins.

======================== ========= ========= ============================== ======== ========= =========
path                     1.1 setup 1.1 hold  spares on the path             wire, um 1.2 setup 1.2 hold
======================== ========= ========= ============================== ======== ========= =========
clip to count enable     +451.9    +102.0    NOR2 or INV, NAND2             13.3     +381.7    +117.4
mask flop to sat_count   none      none      NAND2                          38.8     +381.7    +117.4
clk_q to mask D          none      none      AOI21, AO22, OAI21, AOI21,     36.2     +485.0    +19.7
                                             BUF
flags clear to sat_flags +512.4    +44.7     NOR2                           15.2     +456.0    +51.0
flags_seen D             +589.4    +42.7     (load on net3424)              3.5      +545.4    +58.8
reg bus to flags_strobe  +2897.6   +33.4     NOR2, NAND2, NOR2, OAI21,      36.8     +2906.7   +22.5
                                             OAI21, AOI21
mask read, reg_rdata[0]  +261.7    +40.4     NOR2, AO22                     24.8     +207.5    +40.4
mask read, reg_rdata[1]  +369.2    +39.0     AO22                           12.0     +321.1    +39.0
mask read, reg_rdata[2]  +399.3    +38.6     AO22                           3.3      +357.8    +38.6
mask read, reg_rdata[3]  +419.6    +38.6     AO22                           12.5     +357.4    +38.6
REVISION, reg_rdata[12]  +392.6    +44.7     NAND2, OAI21, OAI21, INV       23.5     +357.3    +44.7
REVISION, reg_rdata[13]  +354.2    +39.2     NAND2, OAI21, INV, OAI21       23.5     +287.2    +39.2
coef_wr_index D          +3110.7   +21.2     (loads on the held bits)       2.5      +3093.5   +21.2
through the mask QN nets +822.6    +15.9     (mask loads on the chain)      38.8     +381.7    +25.9
======================== ========= ========= ============================== ======== ========= =========

- The count enable is the path from dout_clip through eco_16985 A3 to
  sat_count. The spare gates cost 70 ps on it, against 452 ps of
  slack, so the mask gates the enable combinationally and no count timing
  moves. The worst enable path now starts at the mask flop of bit 2, whose
  QN net is the longest of the fix.
- The mask flops' D paths from clk_q held only 9 ps of FF hold in shift
  with the strobe data taken straight to the AOI21. Each bit therefore
  takes its data through the buffer of its group, which gives 19.7 ps.
- The read figures for reg_rdata[0] to [3], [12] and [13] are the worst
  paths into those registers, which start at coefficient registers, not at
  the mask. No hold path into them gets shorter, so their 1.2 hold is given
  as the 1.1 figure.
- Through the mask QN nets, 1.1 had only the scan path to the next SI, and
  1.2 adds the count and read paths. The QN net of bit 2 is the longest net
  of the fix.
- Routed wires will be longer than these estimates, which costs setup
  margin and gives hold margin. The sign-off run at 1.2 takes over from
  this table.

Routing
~~~~~~~

The 1.1 route step cannot hold other wires, because the detailed router
moves neighbors and clock trunks on every layer. The fix is therefore
routed in a scratch session read from the 1.1 DEF. The list is applied
there, every other net becomes special wiring that the router treats as
fixed shapes, and only the changed nets are routed, on M2 to M5 with pin
access on M1. Held clock wires lose their double-spacing rule as special
wiring, and a first trial put fix wires on the tracks beside clock trunks
(clk_q insertion 7.3 ps later at SS). The fix nets are routed under a rule
of three times the minimum spacing, which is dropped from their wiring
before the splice, since their width is the default one. Their entries are
then spliced into a copy of the 1.1 DEF, and the stage checks that every
other line of the DEF is unchanged.

Layers and goals
~~~~~~~~~~~~~~~~

The fix changes wiring on M1 to M5 and the vias V1 to V4. M6 and V5 hold
their 1.1 shapes, and so does every clock net. Every tap of the list is on
a net that has no M6 or V5 wiring in the 1.1 DEF, which is why the strobe
is taken behind its hold buffer (net3424) and the reset from eco_net_03423.

========================= ====== =================================================
figure                    goal   derivation
========================= ====== =================================================
cells changed             0      none is added, removed, resized or moved, and only
                                 spare pins and 12 pins of existing cells move
nets rerouted             89     the changed nets of the list: 45 new nets and 44
                                 existing nets that gain or lose a pin, tie nets
                                 included
========================= ====== =================================================

The equivalence check proves the rewired lane equal to the 1.2
synthesized netlist with scan_en held at 0. The checker pairs registers by
name, so its copy of the netlist gives the four mask flops the names of
the synthesized mask register. The same check finds the lane unequal once
the AO22 that reads mask bit 1 takes bit 2 instead.

Release 2.0
-----------

Release 2.0 is a second speed grade of release 1.2, for converters that
sample at 1.1 GS/s per sub-ADC. Function, register map, ports, lane
outline and the top's pins and outline are those of 1.2, so firmware and
the SoC floorplan take it as it is. Both levels are implemented afresh from
synthesis, in build/r2_0, from the 1.2 source with the 2.0 patches
(eco/r2_0), and signed off as dfe_lane_2_0 and panaca_dfe_2_0. Release 1.2
stays the 1.0 GHz grade and stays buildable from the same checkout.

Clocks of 2.0
~~~~~~~~~~~~~

clk_smp is timed at 0.908 ns, the longest period at or below 1/1.1 GHz whose
half is a whole picosecond, so the testbench clock, the scoreboard's edge
times, the constraints and Liberty agree at 1 ps. The dividers, their phase
rule and the modes are those of 1.x.

========= ========= ========= ================= ================
clock     1.x       2.0       setup uncertainty hold uncertainty
========= ========= ========= ================= ================
clk_smp   1.000 ns  0.908 ns  27.24 ps          10 ps
clk_h     2.000 ns  1.816 ns  54.48 ps          10 ps
clk_q     4.000 ns  3.632 ns  108.96 ps         10 ps
clk_cfg   5.0 ns    5.0 ns    150 ps            10 ps
scan_clk  10.0 ns   10.0 ns   300 ps            10 ps
========= ========= ========= ================= ================

Budgets of 2.0
~~~~~~~~~~~~~~

The port budgets outside the block are absolute and do not scale with the
clock. What is left inside:

================================ ============================== ============ ==========
path                             derivation                     2.0          1.x
================================ ============================== ============ ==========
ADC pin to capture register      908 - 450 - 27.2               430.8 ps     520 ps
output register to pin           908 - 500 - 27.2               380.8 ps     470 ps
lane pin to its register         908 - 600 - 27.2               280.8 ps     370 ps
register port on clk_cfg         2.5 ns in and out              unchanged    unchanged
================================ ============================== ============ ==========

- A path from one clk_smp edge to the next has 880.8 ps before derates,
  against 970 ps at 1.0 GHz. A path that spans two clk_smp periods (clk_q
  or clk_h into clk_h) loses 2 x 92 = 184 ps of edge distance and gains
  5.5 ps of uncertainty back, 178.5 ps in all. The 1.2 ratio report had
  clk_q to clk_h into u_lms.acc at +156.5 to +168.0 ps in seven lanes at
  SS, so that write path must be closed within its cycle, and its edges
  stay as the interface notes give them.
- No stage may be added anywhere in the LMS loop, from the lane input
  register to the coefficient register and the first product that uses it.
  Lanes 0 and 7 count 23 cycles to the coefficient register and the
  product is registered one cycle later, which takes the 24 allowed. The
  lane closes by Vt, sizing, placement and restructuring within the cycle.
  Pipelining is open only outside the loop: the top's capture and output
  stages, the monitor, the coefficient log, the register path and the
  correlation engine.
- nb_data and nb_valid have a least arrival at the lane pins, counted
  from the lane's mean clk_smp register arrival: 40 ps at SS, 28 ps at TT
  and 20 ps at FF, in both modes. Every other lane input may arrive at
  0 ps. These inputs end at the estimator capture, a clk_h register whose
  hold window at 0.908 ns is too short for hold delay alone (run
  lane-2-0-route-1). The figures are the least flat arrival on the 1.2
  layouts (72.4, 52.9 and 40.7 ps, run nb-arrival-1) less about 9 ps at FF
  for the shorter 2.0 clk_smp tree at the top and a margin of 10 ps at FF,
  both scaled by corner. The top's out_stage registers and the hop to the
  lane pins keep LVT for that reason, and the lag check of the 2.0 layouts
  fails where a lane reads less.
- Throughput is eight samples per clk_smp cycle with no stall, 8.81 GS/s
  at 0.908 ns, against the goal of at least 8.8 GS/s.
- Skew, crossing difference, insertion, SLVT share and the LMS loop bound
  keep their 1.x limits.
- IR drop: the 3% per rail is shared as 0.8% in the lane and 2.2% at the
  top. The lane read 0.42% at 1.0 GHz with 11.3% SLVT (release 1.2), and
  its power rises at least with the clock (1.10) before any Vt swap, so
  the 1.x share of 0.5% left no room. The top read 1.13%. For IR each
  fakeram_256x64 draws 2.21 mW and each fakeregfile_128x64 1.66 mW, the
  1.x figures scaled by 1.0/0.908 and rounded up.

Placed trial
~~~~~~~~~~~~

The 1.2 RTL was synthesized at the 2.0 clocks and laid out on the 1.2
floorplans with scan, clock gates, 5% derates and the 2.0 uncertainties
(runs lane-2-0-place-1, lane-2-0-groute-1, top-2-0-place-1 and
top-2-0-route-1). Both levels went on to detailed routing so that power
and IR could be read, which sign-off does only on routed nets. The top
used the 1.2 lane views, which were built at 1.0 ns. Slacks are in ps, at
SS for setup and FF for hold.

============================== ============ ============ ==============================
figure                         lane         top          note
============================== ============ ============ ==============================
setup, placement               +28.9        +50.8        ideal clocks
setup, global route            +0.6         \-           lane's own stage report
setup, routed                  +2.8         0.0          top: a borrowing lockup latch
hold, routed (FF)              -16.4        +11.7        lane: 57 nb_data endpoints
SLVT share                     13.4%        4.3%         limit 28%
cells                          17,581       22,819       top without taps or lanes
power                          10.29 mW     105.06 mW    lanes at 10.36 mW in the top
IR drop                        0.385%       0.95%        shares 0.8% and 2.2%
============================== ============ ============ ==============================

- Every ordered pair of clk_smp, clk_h and clk_q meets at lane level. Into
  u_lms.acc the worst path from clk_q has +104.1 ps and the one from clk_h
  +137.4 ps at global route. The COEF write itself keeps +936.7 ps at SS
  and +29.4 ps at FF. At the top the two-period pairs keep over 680 ps.
- The ADC capture uses 413.5 of its 430.8 ps (+17.3 ps, at
  u_adc_capture.smp_valid[3]) and the output path 326.4 of 380.8 ps
  (+54.3 ps, at out_data[26]) on the routed top. The exchange from the top
  into the lanes keeps +125.4 ps and nb_data +159.5 ps.
- The lane's hold miss is nb_data and nb_valid into the estimator capture
  (u_lms.cap_lower, cap_upper, cap_valid), clk_smp to clk_h. With the 600
  ps hop and the 1.x lag range its window is 152.8 ps at SS, while hold
  needs 66.3 ps at FF, and FF delays on these paths are 0.35 to 0.45 of
  SS. Hold repair stops on them, because each buffer takes setup slack
  that cannot be won back.
- At 0.908 ns a clk_cfg lockup latch that feeds a clk_h register is timed
  over 4 ps, since 5 ns and 0.908 ns meet only after 1,135 ns. The 2.0
  stitching puts every clk_cfg group of a top chain between its clk_smp
  and clk_q groups, which removes those paths, and stops if it cannot.
- Power and IR rest on the SRAMs' typical-only views and the stated macro
  powers, so they are estimates. The top's IR drop reads lower than in 1.2
  (1.13% at 95.7 mW) at more power, which is not yet explained.

Fix plan
~~~~~~~~

The fixes go by class, each with the gain that the trial gives for it. No
fix adds a stage between the lane input register and the coefficient
register or the first product that uses it.

- Port, lane hold. The nb_data hold window is the one failure. Vt and
  size of the port buffers gain about 15 ps at SS, which leaves about 6 ps
  more at FF, and placement gains nothing (under 1 ps of wire). The rest
  needs a budget: the top guarantees a least nb_data arrival at the lane
  pins (about 30 ps at FF), given as the -min input delay and in the
  lane's 2.0 configuration, or the 2.0 flat timing gives a lag range
  below the 1.x 56 ps (SS) and 37 ps (FF). A register ahead of the capture
  would add a stage to the loop and is not open.
- Vt and size, lane. The coefficient products (u_iq, u_skew,
  u_offset_gain) and the derivative filter have +20.9 to +28.4 ps routed,
  with 384 to 400 ps of LVT delay each. SLVT on them gains about 55 to
  60 ps a path, and the lane has room for about 2,500 more SLVT cells
  under 28%.
- Fanout, lane. Each u_lms.coef bit drives 20 to 35 partial-product
  loads. A register copy for each consumer keeps every cycle and gains
  about 15 to 20 ps.
- Wire, lane. The xo_data outputs (+58.0 ps at global route, 38 of 112 ps
  in wire) gain about 13 ps from registers placed along their pins.
- Chain tails, lane. scan_out[1] and scan_out[2] end on clk_h and clk_q
  registers and keep only +1.7 and +2.2 ps in func. Ending each chain on a
  clk_smp register beside the scan pins, as the heads already begin,
  removes the lag range from these paths.
- Restructuring within the cycle, lane. The coefficient products end in
  ripple chains of 8 to 10 full adders. A carry-save tree with a prefix
  adder would gain 100 ps or more, as an RTL patch in eco/r2_0/rtl that
  keeps every register's cycle and is proved equal to the 1.2 RTL. It is
  held back until flat timing shows that the Vt swap falls short.
- Vt and size, top (4.3% SLVT). A setup margin of about 30 ps in repair
  after the tree gives SLVT to the exchange hop (about +70 ps), nb_data
  (+50), the ADC capture (+30) and the divider fanout (+25), for 2 to 4
  points of SLVT.
- Placement, top. Each column's ADC valid registers go at the inner end of
  its capture fence, about +30 to +50 ps, with the pins in place.
- Output registers, top (K4). Copies in the north strip, with the spine
  copies still feeding nb_data, gain about 240 ps on the output path. A
  patch (10-out-stage-copy) keeps every register's cycle, is proved equal,
  and is needed only if sign-off takes the present +54.3 ps.
- Exchange hop, top (in the loop, +125.4 ps at u_lane7/xi_data[38]). Vt
  first, then one register copy for each half of the die (about +100 ps,
  192 registers), a patch (20-xchg-copies) that keeps every cycle and adds
  no stage.
- Divider count into the correlation engine (outside the loop, +119.1 ps
  at u_corr_engine.stage_data[95]). Vt first, then a registered snapshot
  enable computed from the counter's next value (about +150 ps), a patch
  (30-corr-phase) that keeps every register's cycle.
- Clock pairs. Every pair meets at lane level and the two-period pairs
  into u_lms.acc keep over 100 ps. Nothing is planned until flat timing
  with the 2.0 lane and top.

No capture or output pipelining is planned, because it would add a cycle
and change the model. The SRAM (+209.4 ps), logic depth (+246.1 ps), clock
gate (+150.8 ps) and register bus (+681.9 ps) classes at the top need no
action.

Closure
~~~~~~~

Both levels closed without an RTL patch, so eco/r2_0/rtl holds none and
the LMS loop counts 22 or 23 cycles, as in 1.2. What the fix plan
expected and what the closure took differ as follows.

- nb_data hold. The lane's constraints take the least nb_data arrival of
  the section Budgets of 2.0 (run nb-arrival-1), and the lane alone keeps
  FF hold +5.8 ps with setup +1.4 ps on the same capture (run
  lane-2-0-close-1). The lag check reads at least 41.4 ps at FF on the
  2.0 layouts. Vt and size of the lane's port buffers were not needed.
- Lane Vt, fanout, wire and restructuring. None was needed. The lane flow
  of the trial met every class with the new constraints, at 13.7% SLVT.
- Top Vt. A scripted step after setup repair gives SLVT by name to every
  logic cell between the exchange registers and the lanes' xi_data pins
  and to the divider count's repeaters and decode, and sets any SLVT cell
  on an nb_data or nb_valid path back to LVT. Slew repair on global
  routes adds about 1,000 repeaters to the exchange chains, so the step
  runs again after it, and the top holds 18.0% SLVT (13.8 points of it on
  the exchange), far above the 2 to 4 points estimated.
- Divided-clock lag. The 2.0 top first brought clk_q to the lane pins up
  to 6 ps later than the lane's constraints allow. The clk_smp trunk
  buffer ahead of the lanes is now sized so that the mean lag of clk_h and
  clk_q comes nearest the lane's figure, and the least margin to the
  lane's window is 4.8 ps (FF, func, clk_q).
- Output and ADC capture. Sign-off's own reports give +109.6 ps and
  +102.7 ps (run top-2-0-close-3), so the output-stage copy, the exchange
  copies and the correlation phase register were not written.

============================== ============ ============ ================
figure                         lane         top          flat
============================== ============ ============ ================
setup SS                       +1.4 ps      0.0 ps       0.0 ps
hold FF, both modes            +5.8 ps      +12.2 ps     +11.1 ps
SLVT share                     13.7%        18.0%        \-
power (TT, workload)           10.31 mW     104.55 mW    \-
static IR drop                 0.387%       0.75%        1.14% together
============================== ============ ============ ================

The top's setup of 0.0 ps is a lockup latch that borrows, as in 1.x. The
figures are those of runs lane-2-0-close-1, top-2-0-close-3 and
checks-2-0-2. Power and IR rest on the SRAMs' typical-only views and the
stated macro powers, and are estimates.

Release 2.1
-----------

Release 2.1 is the 2.0 top laid out again in a smaller outline, for SoCs
that carry two instances. Function, clocks, RTL, constraints and testbench
are those of 2.0, and every lane instance is the signed-off 2.0 lane
(dfe_lane_2_0, its GDS, LEF and Liberty as release 2.0 builds them). Only
the top's layout changes. Its flow is a copy of the 2.0 top flow with the
changes listed in flow/top_2_1/changes.diff, on the 2.0 synthesized netlist
and constraints, in build/r2_1. Release 2.0 stays as it is.

The lane's constraints bind the new top as they bound 2.0: the lag window
of clk_h and clk_q at every lane pin, and the least nb_data and nb_valid
arrival of 40, 28 and 20 ps at SS, TT and FF (section `Budgets of 2.0`_).
Every other 2.0 target holds at 0.908 ns. The die area goal is at most
66,000 um2, 11% under 2.0.

Outline
~~~~~~~

The 2.0 die spent its area on edge strips that held only port buffers and
on a spine raised for the global route over the register files at its
center. The column pitch stays 62.208 um and the ADC and output pins keep
their 2.0 offsets in each column, because the ADC PHY abuts the south edge
and the 450 ps input budget assumes that abutment. clk_smp, adc_valid and
out_valid keep their place against the columns (119.232 um east of column
0). The west pins keep their 2.0 order, spread over the spine's west end.

Each size below is derived, then rounded as named.

- Lane: 51.786 x 103.14 um, read from the 2.0 lane's LEF.
- Roundings: lane origins in x on a 0.576 um grid, which the M3, M5 and M7
  pitches divide, so lane pins stay on the top's tracks in both
  orientations; rows and lane origins in y on a 0.54 um grid (two cell
  rows), so the rails of both levels agree; a core margin of 0.54 um; a
  halo of 1.08 um of cut rows around every macro; and each lane row within
  12 nm of the top's M6 grid (0.064 um).
- M6 grid: the top keeps a third of the M6 tracks over every lane, counted
  on its own M6 grid. A lane row more than 16 nm off that grid loses a
  track in each of the lane's nine M6 bands (531 of 1,611 tracks, under
  the third).
- South and north strips: core margin, two rows and the halo, 2.16 um. A
  51.786 um row of one column holds about 190 BUFx2, against 49 port
  buffers a column on the south edge and 57 on the north, so one row takes
  the port buffers and the second takes repair. The south row then moves
  up to 2.70 um for the M6 grid.
- West and east strips: core margin, one row and the halo, 1.89 um. The
  west pins lie beside the spine, whose west end takes their buffers, and
  the east edge has no pin. The west strip becomes 2.304 um on the lane
  grid and the east strip the 2.286 um that the 0.54 um die grid leaves.
- Spine: the register files take a column of 33.6 um, and each side of it
  needs a 5.4 um fence band for the capture and output registers along the
  lanes, the 1.08 um halo and a clock buffer site of 3.24 um with a row to
  spare, for sites that fall on a file: 54.12 um. The global route across
  the spine does not bind once the files are off the center. 1,423 nets
  cross the center of a 56.16 um spine on 41% of its M2, M4 and M6 tracks
  (run top-2-1-trial-4), which would allow a spine of about 33 um. Nor
  does nb_data: its least arrival is at lanes 4 and 7, from out_stage
  registers in the north band beside them through one inverter, a path
  that does not cross the spine, while the paths into lanes 0 and 3 that
  do cross it arrive about 20 ps later at FF. At 54.54 um the tightest
  global-route window rose from 115% to 119% (run top-2-1-trial-5), so the
  spine is 56 um, which the M6 grid of the north row makes 57.24 um.

================ ============ ============ ====================================
figure           2.0          2.1          derivation
================ ============ ============ ====================================
west strip       10.368 um    2.304 um     1.89 um on the 0.576 um lane grid
column pitch     62.208 um    62.208 um    kept, channel 10.422 um
east strip       10.0 um      2.286 um     what the 0.54 um die grid leaves
die width        259.2 um     243.0 um     2.304 + 3 x 62.208 + 51.786 + 1.89
south strip      10.26 um     2.70 um      2.16 um, then the M6 grid
spine            60.48 um     57.24 um     56 um, then the M6 grid
north strip      10.26 um     2.16 um      margin, two rows, halo
die height       287.28 um    268.38 um    2.70 + 2 x 103.14 + 57.24 + 2.16
die area         74,463 um2   65,216 um2   goal at most 66,000 um2
================ ============ ============ ====================================

Register files
~~~~~~~~~~~~~~

In 2.0 the four register files sat at the spine center, where every west
to east bus crosses, and the tightest global-route window lay at the pin
edge of one of them. In 2.1 two files sit at each end of the spine with
their pins toward the center: the west pair mirrored, from 12 um inside the
west edge, which leaves room for the register port's buffers and
cfg_bridge, and the east pair unmirrored against the east end of column 3.
Each file has a 12 um gap in front of its pins for its adder and hold
cells, and the correlation engine places between the pairs. A row of four
at one end was tried first (runs top-2-1-trial-1 to 3). There the buses to
the farther files crossed the nearest one, whose edge read 119% to 123%.

No arrangement tried brought every spine window under 100% at global
route. The tightest window stands on a register file beside an edge that
its buses reach, 116% in the chosen outline, with 0.2% of the die above
100%. The 2.0 top had 116% at a file's pin edge and routed without a
violation, and so does the 2.1 top. A clock buffer site that would fall on
a file moves to the rows between the file and the output band.

Clocks
~~~~~~

The clock plan is that of 2.0. The trunks are shorter, and the sizing of
the clk_smp trunk buffer that brings the mean lag of clk_h and clk_q at the
lane pins nearest the lane's figure (66.2 ps at SS) is redone on them. It
now takes a BUFx6f (66.8 ps), where 2.0 took a BUFx8.

The correlation engine's snapshot (stage_data on clk_smp into s_i and s_q
on the gated clk_q) is a crossing whose clock paths part at the divider.
In 2.0 the gated tree was padded to the latency of the lanes' clk_q
registers, 10 to 13 ps after the clk_smp registers at SS. In 2.1 it is
padded to the mean latency of the stage_data registers instead. That takes
out the nominal lag and nothing more. The padding sits ahead of the clock
gate, so shift mode keeps the same alignment, and the engine's registers
move about 13 ps toward clk_smp, which narrows the crossing difference.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT goes only to cells whose path fails at LVT. Setup repair first works
to its margin with LVT alone, then SLVT is opened for the paths that still
fail. The named swap of 2.0 is gone: the exchange chains into the lanes
(100% SLVT in 2.0 at +238.3 ps, +125.4 ps with LVT) and the divider fanout
meet with LVT. nb_data and nb_valid cells keep LVT, as in 2.0, and the
top's own delay was not needed on them.

Hold cells
~~~~~~~~~~

Each class of hold cells is held to a floor, derived for each endpoint
from its own earliest path at FF, where hold binds, in both modes
(``top-hold-classes-2.1``). Without its hold cells, a path needs the
capture clock (late, derated) with the pessimism credit, the hold time and
the 10 ps uncertainty, less the launch clock (early, derated), the
clock-to-output and the data delay. The nominal lag is the difference of
the two unshared clock paths with the 5% derates taken off, and it is what
a clock alignment can remove. The floor is the need less a positive
nominal lag, so it keeps the derates on the unshared paths and the
uncertainty against the hold time, clock-to-output and data delay. Cells
are counted at 10 ps each, about one BUFx2 at FF.

For the snapshot the clock paths part at the clk_smp multiplexer, about
55 ps from the pin at FF, and each side has about 190 ps unshared, whose
derates give about 19 ps. With the 10 ps uncertainty and 6 ps of hold time
that is less than the 31 ps clock-to-output and the inverter behind it, so
its floor is no cell once the nominal lag is out. Taking the gated tree to
the stage_data registers' latency moved the engine's clk_q registers about
13 ps toward clk_smp in both modes. 2.0's crossing difference was 51.6 ps
at SS (run checks-2-0-2), so shift stays well within 100 ps.

====================================== ====== ====== ====== ====== ==========
class                                  2.0    2.1    need   floor  endpoints
====================================== ====== ====== ====== ====== ==========
snapshot, stage_data to s_i and s_q    1,344  449    0      0      224
ADC capture                            309    859    66     31     200
cfg_bridge                             677    758    325    92     92
register files                         439    499    252    252    346
lane pins                              0      1      0      0      9
scan inputs                            955    1,064  19     13     1,042
other                                  644    686    15     4      637
all                                    4,368  4,316  677    392    \-
====================================== ====== ====== ====== ====== ==========

The figures are those of run top-2-1-close-1, and 2.0's of its final
database (run top-2-0-close-3). Need and floor count only the final paths
at FF, with no repair margin.

- Every class but the register files stands well above its floor. The
  flow repairs hold with a margin at each stage (15 ps after the clock
  tree on placement wires, 10 ps on global routes and routed wires, 5 ps
  in the ECO stage) and no stage takes out a cell that later wires and
  sizes make needless. The snapshot's 449 cells are all of that kind: at
  u_corr_engine.s_i[5] the two cells add 24.8 ps to a path that meets hold
  by 23.1 ps without them.
- ADC capture: the cells went in on global routes, after slew repair had
  rebuilt the long ADC nets and setup repair had sized them for the
  430.8 ps budget. The routed paths are slower again, and
  u_adc_capture.row_data[100] keeps +78.5 ps at FF with its hold cells,
  which add about 39 ps.
- cfg_bridge: in shift every tree carries scan_clk, and the clk_cfg tree is
  padded with 17 buffers to the clk_smp registers' latency, which puts the
  bridge's registers about 55 to 70 ps after the reg_hub clk_q registers
  that feed cfg_rdata and after the scan_clk mean that the cfg_* inputs
  count from. The hold false paths of the crossing hold in func alone, so
  in shift these paths need hold delay. That lag, not the derates, is most
  of the need (325 cells against a floor of 92).
- Register files: the 50 ps hold time on every data pin is the floor
  itself.

No hold-cell recovery was run on the released top, so the counts above
stand. A hold-cell trial (run top-2-1-hold-1) ran the flow again from the
clock tree on. It repaired no hold on placement wires, only misses on
global routes, and to a 6 ps margin on extracted wires, the largest gap
measured near the limit between the routed stage and sign-off (4.7 ps),
rounded up. Every stage repaired only endpoints under its margin. The
trial kept 1,509 hold cells against 4,316, and the ADC capture's setup at
SS rose from +12.7 to +75.8 ps, while sign-off's FF hold fell from +12.4
to +5.4 ps. Its sign-off passed every check but record, since the
released layout's figures are the recorded ones, and the flat checks were
not run on it. Most of the remaining excess comes from the design-rule
repair on global routes, which also mends the hold misses it finds. The
cfg_bridge need stays, because moving the clk_cfg tree in shift would move
that need onto the cfg_* inputs and the reg_hub registers.

Results
~~~~~~~

The 2.1 top is signed off (run top-2-1-close-1, SIGNOFF PASS in its
--record run). Sign-off's figures beside the 2.0 top's:

============================== ============ ============ ===================
figure                         2.0          2.1          note
============================== ============ ============ ===================
die area                       74,463 um2   65,216 um2   goal at most 66,000
setup SS, TT, FF (func)        0.0, +89.6,  0.0, +89.6,  0.0 is a lockup
                               +145.8 ps    +145.8 ps    latch that borrows
hold SS, TT, FF, both modes    +37.3, +20.4 +37.1, +20.5 \-
                               +12.2 ps     +12.4 ps
ADC capture, output (SS)       +102.7,      +12.7,       budgets 430.8 and
                               +109.6 ps    +100.7 ps    380.8 ps
least nb_data arrival (FF)     32.2 ps      31.8 ps      lane -min 20 ps
least lag spare                4.7 ps       10.6 ps      FF, func, clk_q
SLVT share                     18.0%        0.9%         limit 28%
own cells                      23,013       24,546       \-
own-cell power                 10.45 mW     10.41 mW     repeaters 5.51 mW
power, with lanes and files    104.55 mW    104.52 mW    TT, workload
static IR drop                 0.75%        0.65%        share 2.2%
============================== ============ ============ ===================

Power and IR rest on the register files' typical-only views and the stated
macro powers, and are estimates. The lane's own drop is 0.387%, so the two
levels sum to 1.04%.
