Panaca-DFE ports and registers
==============================

Panaca-DFE takes one row of eight complex samples from the ADC bus on every
clk_smp edge and delivers the corrected row to the channelizer a fixed number
of edges later (the specification, section Pipeline). The sample stream never
stalls. Software reaches the block through a register port on clk_cfg, which
leads to the top registers, the correlation accumulators and, over an
internal bus on clk_q, the registers and coefficient log of every lane.

Wherever two requests can meet on one register, memory or port, the outcome
is stated below, or that the order is free. Numbers that the specification
already gives (pipeline latency, coefficient formats, the reset sequence and
reset lengths) are referred to by its section and not repeated.

Top ports
---------

The top is ``panaca_dfe``. Every port register samples on the rising edge of
its clock. Budgets are the share of the cycle outside the block, counted from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 7 12 43

   * - port
     - dir
     - bits
     - clock
     - edge
     - budget
     - function
   * - clk_smp
     - in
     - 1
     -
     - south
     -
     - sample clock, source of clk_h and clk_q
   * - adc_valid
     - in
     - 1
     - clk_smp
     - south
     - input 450 ps
     - the row on adc_data is valid
   * - adc_data
     - in
     - 192
     - clk_smp
     - south
     - input 450 ps
     - one row of eight samples
   * - out_valid
     - out
     - 1
     - clk_smp
     - north
     - output 500 ps
     - the row on out_data is valid
   * - out_data
     - out
     - 224
     - clk_smp
     - north
     - output 500 ps
     - one corrected row, not specified while out_valid is low
   * - rst_n
     - in
     - 1
     - clk_smp
     - west
     - input 450 ps
     - reset of the clk_smp, clk_h and clk_q logic, active low, synchronous
   * - clk_cfg
     - in
     - 1
     -
     - west
     -
     - register port clock, asynchronous to the other clocks
   * - rst_cfg_n
     - in
     - 1
     - clk_cfg
     - west
     - input 2.5 ns
     - reset of the clk_cfg half of the register bridge, active low,
       synchronous
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - west
     - input 2.5 ns
     - request level
   * - cfg_wr
     - in
     - 1
     - clk_cfg
     - west
     - input 2.5 ns
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 16
     - clk_cfg
     - west
     - input 2.5 ns
     - word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - west
     - input 2.5 ns
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - west
     - output 2.5 ns
     - acknowledge level, low during reset
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - west
     - output 2.5 ns
     - read data, valid while cfg_ack is high after a read
   * - scan_clk
     - in
     - 1
     -
     - west
     -
     - shift clock
   * - scan_mode
     - in
     - 1
     -
     - west
     -
     - 1 puts scan_clk on the roots of clk_smp, clk_h, clk_q and clk_cfg
   * - scan_en
     - in
     - 1
     -
     - west
     -
     - shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - west
     - 3 ns in shift
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - west
     - 3 ns in shift
     - chain outputs, not specified in func mode

Lane k of adc_data has I in bits [24k+11:24k] and Q in [24k+23:24k+12], and
lane k of out_data has I in [28k+13:28k] and Q in [28k+27:28k+14], all two's
complement. In func mode scan_mode and scan_en are held at 0.

Sample stream
-------------

Every clk_smp edge takes a row from adc_data, and every edge presents one on
out_data. The throughput is therefore eight complex samples per clk_smp
cycle whenever adc_valid stays high.

- A row is valid when adc_valid is high at its capture edge and the block is
  out of reset (the specification, section Valid rule).
- The data of an invalid row is replaced by zero at capture, before any lane
  uses it.
- out_valid of row n is high only when rows n-1, n and n+1 are all valid,
  because the derivative window of row n reaches into both neighbors.

The outcome of gaps on the ADC bus follows from that rule:

=============================================== ================================
adc_valid low for                               rows that leave with out_valid low
=============================================== ================================
row n alone                                     n-1, n and n+1
rows n to n+L-1                                 n-1 to n+L
every row before r0, the first valid row        every row up to r0
=============================================== ================================

A gap therefore lets no stale or unknown data into a row that leaves
valid. The estimators make no update whose error sets use an invalid row,
and the correlation engine holds its sweep while either of its snapshots is
invalid, so neither adapts on or adds the zeroed data.

Register port
-------------

The register port is a four-phase level handshake on clk_cfg. The requester
drives cfg_wr, cfg_addr and, for a write, cfg_wdata, and holds them stable
for as long as cfg_req is high. The block holds cfg_rdata stable for as long
as cfg_ack is high.

==== ============================================== ===========================================
step requester                                      block
==== ============================================== ===========================================
1    sets cfg_wr, cfg_addr, cfg_wdata, raises
     cfg_req
2    holds all four                                 performs the access, drives cfg_rdata for a
                                                    read, raises cfg_ack
3    takes cfg_rdata, lowers cfg_req
4                                                   lowers cfg_ack
5    may raise cfg_req again once cfg_ack is low
==== ============================================== ===========================================

.. code-block:: text

   clk_cfg    _/~\_/~\_/~\_ // _/~\_/~\_/~\_ // _/~\_/~\_/~\_
   cfg_req    ___/~~~~~~~~~ // ~~~~~~~~~\___ // _____________
   cfg_addr   ---<========= // =========>--- // -------------
   cfg_ack    _____________ // ___/~~~~~~~~~ // ~~~~~~~~\____
   cfg_rdata  ------------- // ---<========= // ========>----

cfg_wr and cfg_wdata follow cfg_addr. The gaps (//) stand for the
synchronizer delays of the bridge.

Rules that a testbench can check:

- cfg_ack rises only while a request is up, and at most once per request.
- cfg_ack falls only after cfg_req has fallen, and it falls only once the
  clk_q half of the bridge is idle again, so the next request starts from a
  clean state.
- cfg_req must stay high until cfg_ack is seen high, and cfg_wr, cfg_addr
  and cfg_wdata must not change while it is high. Withdrawing a request early
  is outside the protocol, and whether such an access takes place is not
  specified.
- cfg_rdata is not specified while cfg_ack is low or after a write.
- Every access is acknowledged, including writes to read-only registers and
  accesses to unmapped addresses.

Response times
~~~~~~~~~~~~~~

The bridge takes a request on the first edge of clk_cfg that samples cfg_req
high while it is idle. Outside the resets that is simply the first edge that
samples cfg_req high. A response time is the number of clk_cfg periods from
the edge that takes the request to the edge that raises cfg_ack, so an
acknowledge on the very next edge would count 1. The bridge is rated for a
clk_cfg period within 1% of 5 ns, and the general bound below serves other
clk_q periods. The figures hold for every phase of clk_q against clk_cfg.
The late column allows each synchronizer of the bridge one more cycle to
resolve.

=================================================== ======================== ======
access                                              edges                    late
=================================================== ======================== ======
top register, unmapped top address, address from    6                        8
0xA000 up, accumulator high half, any write to the
ACC window
accumulator low half                                7, or 8 when the engine  9, 10
                                                    writes that address in
                                                    the read cycle
lane register, unmapped lane offset, log-window     7                        9
high half, any write to the LOG window
log-window low half of a frozen log                 9                        11
log-window low half while the lane logs             10                       12
=================================================== ======================== ======

The acknowledge level of the clk_q half rises on clk_q edge k after the edge
that takes the request, with k = 4 for a top access, 6 for a lane register or
an accumulator read, 8 for a log read, and one more for a read that waits
for an SRAM port. cfg_ack then rises on the third clk_cfg edge after that
level, which gives at most ceil(4k / 5) + 2 edges. No access takes fewer
than 5.

In general the bound is ceil(k x T_q / T_cfg) + 2 edges for a clk_q period
T_q and a clk_cfg period T_cfg in the rated range. Release 2.0 (clk_q at
3.632 ns) gives 5 edges for a top access, 7 or 8 for an accumulator low
half, 7 for a lane register and 8 or 9 for a log-window low half (frozen or
logging), with the same late allowance. A top access is then bounded by
the shortest possible access of 5 edges. The request present when rst_cfg_n
rises is taken at the latest on edge floor(10 x T_q / T_cfg) + 6, which is
13 at 2.0, and the other handshake and reset figures are unchanged.

A log is frozen here when LOG_CTRL.freeze was set by a reset or by a write
acknowledged before the request. Such a read finds the SRAM port free. The
earlier table gave 10 for every low-half log read, which is the bound of a
read that meets a log write and waits one clk_q cycle. It let a read of a
frozen log that waited for no reason pass, so the row is now split.

The edges around the handshake and the resets:

=================================================== ======================== ===== =====
case                                                counted from             edges late
=================================================== ======================== ===== =====
cfg_ack falls, at most                              first edge that samples  4     6
                                                    cfg_req low
request taken, at the earliest                      first edge that samples  8     8
                                                    rst_cfg_n high
request present when rst_cfg_n rises, taken at the  first edge that samples  14    16
latest                                              rst_cfg_n high
request held across rst_n, taken at the latest      reset_done rising        4     5
request held across both resets, taken at the       reset_done rising        11    12
latest
=================================================== ======================== ===== =====

A request taken after a reset is then acknowledged within its figure of the
first table, counted from the edge that takes it. The counts from
reset_done rising, which is not an edge of clk_cfg, are the clk_cfg edges
after it.

- After rst_cfg_n the bridge counts 8 edges with the clk_q half idle and
  reset_done seen high, and takes the request on the edge after. An access
  that the reset cut can still end in clk_q and restart that count. Its
  acknowledge level is then up for one clk_q cycle only, at most clk_q edge
  9 after the cut request was taken, which puts the latest edge that takes
  the new request at 14.
- Across rst_n, reset_done reaches clk_cfg through two synchronizer edges,
  a withdrawn request leaves its withdrawal on the edge after, and the
  request is taken on the fourth edge.
- After both resets the count of 8 idle edges starts only once reset_done is
  seen, and the request is taken on the eleventh edge.

The earlier table gave only completion bounds, with the late allowance and
the longest access folded in (31 edges from rst_cfg_n, 17 and 25 from
reset_done). Against those an access that took several edges too many after
a reset still passed, so the table now gives the edge that takes the request
and leaves the rest to the access's own figure. reset_done is internal, and
its edges after rst_n are given in the specification, section Resets.

Registers
---------

Addresses are word addresses on cfg_addr. Bit 15 selects the top (0) or the
lanes (1). Lane k (0 to 7) answers at 0x8000 + 0x400 k, so cfg_addr[12:10]
is the lane number and cfg_addr[9:0] the lane register, and the lane space
ends at 0x9FFF. Addresses from 0xA000 up are answered as unmapped top
addresses.

Rules for every register:

- Writes to read-only registers and to unmapped addresses are ignored.
- Reads of unmapped addresses return 0.
- Bits outside the listed fields read 0 and ignore writes.

Unmapped addresses are 0x0005 to 0x3FFF, 0x4400 to 0x7FFF and 0xA000 and
above, and in each lane the offsets 0x00A to 0x00F and 0x018 to 0x1FF
(release 1.1 also leaves 0x009 unmapped, and release 1.0 0x007 to 0x009).

Top registers
~~~~~~~~~~~~~

================= ============= ====== ========== ==================================================
address           name          access reset      fields
================= ============= ====== ========== ==================================================
0x0000            ID            RO     0x50444645 identification
0x0001            TOP_INFO      RO     constant   [3:0] DERIV_TAPS
0x0002            CORR_CTRL     RW     0          [0] enable, [1] clear
0x0003            CORR_SWEEPS   RO     0          [31:0] sweeps completed since the last clear,
                                                  saturating
0x0004            SCRATCH       RW     0          [31:0] free for software
0x4000 to 0x43FF  ACC window    RO     none       addr[9:1] selects accumulator {r, lag, a, b},
                                                  addr[0] the half
================= ============= ====== ========== ==================================================

In the ACC window, r selects the product (0 II, 1 QQ, 2 IQ, 3 QI), lag is 0
for S with S and 1 for S with the previous snapshot P, and a and b are lane
numbers (the specification, section Correlation engine).

A write to CORR_CTRL always sets enable from bit 0. Writing 1 to clear
starts a clear, and clear then reads 1 from the write until the clear ends.
A clear written while one runs is ignored, and one written as the running
clear ends is either ignored or starts a new clear. Writing 0 to clear has
no effect.

Lane registers
~~~~~~~~~~~~~~

Offsets are on cfg_addr[9:0], which the lane sees as reg_addr. The last
column gives the first release that has the register or field. In release
1.0, offsets 0x007 to 0x009 are unmapped and LANE_INFO[15:12] reads 0. In
release 1.1, offset 0x009 is unmapped and LANE_INFO[15:12] reads 1.

================= ============= ====== ========== ============================================ =======
offset            name          access reset      fields                                       release
================= ============= ====== ========== ============================================ =======
0x000             LANE_INFO     RO     constant   [2:0] lane_id, [11:8] DERIV_TAPS,            1.0
                                                  [15:12] REVISION (1 in 1.1, 2 in 1.2)        1.1
0x001             EST_FREEZE    RW     0xFF       [7:0] bit j freezes coefficient j            1.0
0x002             MU_A          RW     0x10101010 MU_0 [4:0], MU_1 [12:8], MU_2 [20:16],       1.0
                                                  MU_3 [28:24]
0x003             MU_B          RW     0x10101010 MU_4 to MU_7 in the same places              1.0
0x004             PREF          RW     0x00400000 [26:0] reference power of GAIN_I and GAIN_Q, 1.0
                                                  unsigned
0x005             LOG_CTRL      RW     0x00000001 [0] freeze, [15:8] decim                     1.0
0x006             LOG_STATUS    RO     0          [7:0] next word address, [8] wrapped         1.0
0x007             SAT_COUNT     RW     0          [31:0] valid rows with a clip, saturating;   1.1
                                                  a write loads it
0x008             SAT_FLAGS     RW1C   0          [0] offset, [1] gain, [2] skew, [3] I/Q,     1.1
                                                  sticky, write 1 to clear
0x009             SAT_MASK      RW     0xF        [3:0] bit j lets clamp j (the order of       1.2
                                                  SAT_FLAGS) count in SAT_COUNT; [31:4] read
                                                  0 and ignore writes
0x010 to 0x017    COEF_0 to     RW     note 1     [15:0] coefficient j at offset 0x010 + j,    1.0
                  COEF_7                          read sign-extended to 32 bits
0x200 to 0x3FF    LOG window    RO     none       addr[8:1] selects the word, addr[0] the half 1.0
================= ============= ====== ========== ============================================ =======

Note 1. The reset value of each coefficient, its index and its format are in
the specification, section Number formats. A read of COEF_j returns the
clk_smp coefficient register that the datapath uses, not the accumulator.

Saturation monitor
~~~~~~~~~~~~~~~~~~

The clip rule of each clamp is in the specification, section Saturation
monitor. In short, a row of the lane counts when it leaves the lane with
out_valid high and at least one of its own clamps clipped in I or in Q.
SAT_COUNT counts such rows and stops at 0xFFFFFFFF. SAT_FLAGS bit j is set
by such a row whose clamp j clipped. Accesses take the response times of
any lane register.

Edges below are clk_smp edges. E is the clk_q edge on which the lane takes
the access (the edge that samples reg_sel high), which is also a clk_smp
edge. A row is counted on the clk_smp edge after its C15 edge.

=============================================== =====================================================
case                                            outcome
=============================================== =====================================================
read                                            the value held just before E: rows counted up to
                                                edge E-1 are in it, a row counted on E is not
write to SAT_COUNT                              SAT_COUNT takes reg_wdata[31:0] on edge E+1
write to SAT_FLAGS                              every bit written as 1 is cleared on edge E+1, the
                                                others keep their value
counted row on edge E+1 of a SAT_COUNT write    the write wins: SAT_COUNT holds the written value
                                                and that row is not counted
counted row on edge E+1 of a SAT_FLAGS write    the row wins for its own bits: a bit that the row
                                                sets stays 1 even if the write clears it
counted row while SAT_COUNT is 0xFFFFFFFF       SAT_COUNT stays 0xFFFFFFFF, the flags still set
write of 0xFFFFFFFF to SAT_COUNT                SAT_COUNT saturates from there on
row with the lane's out_valid (dout_valid) low  not counted and sets no flag, whatever its clamps did
rst_n while a write is under way                the drain lets the access complete, then rst_smp
                                                clears both registers to 0, so the written value
                                                is lost; a request that is withdrawn and issued
                                                again after reset_done loads as usual
rst_cfg_n alone                                 no effect on SAT_COUNT or SAT_FLAGS
=============================================== =====================================================

Count mask
~~~~~~~~~~

From release 1.2 a row is counted only when it clipped at a clamp whose
SAT_MASK bit is 1. With the reset value 0xF every clamp counts, as in
release 1.1. Firmware can set 0x3 to count ADC overloads (offset and gain
clamps) apart from digital clipping (0xC, skew and I/Q clamps). SAT_FLAGS is
not masked, and a row that clipped only at masked clamps still sets their
flags. Accesses to SAT_MASK take the response times of any lane register.

The mask is a clk_smp register. A write to 0x009 travels on the same strobe
as a SAT_FLAGS write, and the lane tells the two offsets apart by the
request's address bit 0, which it holds on clk_q. The edges below count as
in the monitor table above, and no rule of that table moves: a row is
counted on the same edge as in release 1.1.

=============================================== =====================================================
case                                            outcome
=============================================== =====================================================
read of 0x009                                   {28'h0, SAT_MASK} as held just before E
write to SAT_MASK                               SAT_MASK takes reg_wdata[3:0] on edge E+1,
                                                reg_wdata[31:4] is ignored, no flag is cleared
write to SAT_FLAGS                              clears flags as in release 1.1, SAT_MASK keeps its
                                                value
counted row                                     judged with SAT_MASK as held just before the edge
                                                on which it is counted
counted row on edge E+1 of a SAT_MASK write     judged with the old mask, the row on E+2 with the
                                                new one
row that clipped at masked clamps alone         not counted, sets its flags
SAT_MASK 0                                      no row is counted, every flag still sets
SAT_MASK write and SAT_FLAGS write one after    each acts on edge E+1 of its own access, the mask
the other, in either order                      write clears no flag and the flags write changes
                                                no mask bit
mask change while SAT_COUNT is 0xFFFFFFFF       SAT_COUNT stays 0xFFFFFFFF
SAT_COUNT written while SAT_MASK is 0           SAT_COUNT holds the written value until the mask
                                                lets a clamp count again
rst_n while a SAT_MASK write is under way       the drain lets the access complete, then rst_smp
                                                sets SAT_MASK to 0xF, so the written value is
                                                lost; a request that is withdrawn and issued again
                                                after reset_done loads as usual
rst_cfg_n alone                                 no effect on SAT_MASK
=============================================== =====================================================

Reading SAT_COUNT and then writing 0 to it loses the rows counted between
the two accesses. Software that needs every row reads twice and takes the
difference instead.

64-bit windows
~~~~~~~~~~~~~~

The ACC window and each lane's LOG window return 64-bit values, and each has
a holding register of its own for bits [63:32]. Software reads the low half
first and the high half second.

- A read with addr[0] = 0 returns bits [31:0] directly and loads bits
  [63:32] into the holding register.
- A read with addr[0] = 1 returns the holding register, whatever entry the
  address names.
- A high-half read before any low-half read returns a value that is not
  specified.

Because the two halves come from one read of the memory, a value that
changes between the two register reads cannot tear.

Lane ports
----------

The lane is ``dfe_lane``, placed eight times as u_lane0 to u_lane7. All its
ports sit on the edge that faces the spine. Each hop between a spine
register and a lane port has one clk_smp cycle, and the lane's share of it
is derived in the specification, section Budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - bits
     - clock
     - function
   * - clk_smp, clk_h, clk_q
     - in
     - 1 each
     -
     - clocks from the top, all three carry scan_clk in shift mode
   * - rst_smp, rst_h, rst_q
     - in
     - 1 each
     - own clock
     - synchronous resets, active high
   * - lane_id
     - in
     - 3
     -
     - lane number, tied at the top
   * - smp_valid
     - in
     - 1
     - clk_smp
     - row validity from adc_capture
   * - smp_i, smp_q
     - in
     - 12 each
     - clk_smp
     - input samples, zero for an invalid row
   * - xo_data
     - out
     - 24
     - clk_smp
     - offset and gain corrected samples {b_q, b_i} to the exchange
   * - xi_data
     - in
     - 24 N
     - clk_smp
     - neighbor samples from the exchange, N = min(DERIV_TAPS - 1, 7) slots
       in the order of the specification, section Exchange
   * - nb_valid
     - in
     - 1
     - clk_smp
     - the out_valid register
   * - nb_data
     - in
     - 56
     - clk_smp
     - out_stage results, [55:42] dout_q and [41:28] dout_i of lane k+1,
       [27:14] dout_q and [13:0] dout_i of lane k-1, lane numbers mod 8
   * - dout_valid
     - out
     - 1
     - clk_smp
     - validity of the row by the window rule
   * - dout_i, dout_q
     - out
     - 14 each
     - clk_smp
     - corrected samples
   * - reg_sel
     - in
     - 1
     - clk_q
     - one-cycle pulse that starts an access to this lane
   * - reg_wr, reg_addr, reg_wdata
     - in
     - 1, 10, 32
     - clk_q
     - access payload, shared by all lanes, held until reg_ack
   * - reg_ack
     - out
     - 1
     - clk_q
     - one-cycle pulse that ends the access
   * - reg_rdata
     - out
     - 32
     - clk_q
     - read data, valid in the reg_ack cycle only
   * - scan_en
     - in
     - 1
     -
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 4 each
     - scan_clk
     - chain ends

Lane register bus
~~~~~~~~~~~~~~~~~

reg_hub is the only master of the lane bus and keeps at most one access
outstanding over all lanes.

==== ================================================== ================================
step reg_hub                                            lane k
==== ================================================== ================================
1    drives reg_wr, reg_addr and reg_wdata, and pulses
     reg_sel of lane k for one clk_q cycle
2    holds the payload                                  pulses reg_ack for one cycle,
                                                        with reg_rdata for a read
3    may start the next access in the following cycle
==== ================================================== ================================

Latency is counted in clk_q cycles, with the reg_sel cycle as cycle 0. A
lane whose reg_sel stays low keeps reg_ack low.

=================================================== ========================
access                                              reg_ack in cycle
=================================================== ========================
any register, unmapped offset, log-window high      1
half, any write to the LOG window
log-window low half                                 3, or 4 when it waited
                                                    once for the SRAM port
=================================================== ========================

A write to COEF_j loads the accumulator on the clk_h edges of the
acknowledge cycle (the specification, section LMS estimators).

Where requests meet
-------------------

Coefficient log reads
~~~~~~~~~~~~~~~~~~~~~

coef_log writes a snapshot as two words and leaves at least two clk_q
cycles free between snapshots.

- A low-half read of the LOG window that finds the SRAM port taken by a log
  write waits one clk_q cycle at most and then takes the port. The log word
  due in that cycle stays in its snapshot word register and is written in
  the next free cycle, so no log word is lost and no read waits longer.
- A read of a word that is being written, or that waits to be written,
  returns either the old or the new word. The order is free, and both halves
  still come from one 64-bit value.
- While logging runs, the two words of one snapshot can come from different
  snapshots. Software sets LOG_CTRL.freeze before it reads a history. A
  snapshot that has started when freeze is written is completed, so a frozen
  log holds whole snapshots only.
- LOG_STATUS read during a snapshot returns the address before or after the
  word being written.
- Every write to LOG_CTRL restarts the decimation count, even one that
  changes neither field, and a snapshot due on the edge of that write is
  not taken. The timing of the next snapshots is given in the
  specification, section Coefficient log.

Accumulator reads
~~~~~~~~~~~~~~~~~

The four accumulator SRAMs have one read port each, shared by the engine and
the register port.

- A low-half read takes the read ports for one clk_q cycle. The engine issues
  no address in that cycle and keeps its place in the sweep, so every
  accumulator still gets one update per sweep. The read delays the sweep by
  one cycle and loses no update.
- If the engine writes the addressed accumulator in that same cycle, the read
  waits one cycle and returns the updated value.
- If an update of that accumulator has been read by the engine and not yet
  written, the read returns the value before that update.
- In every case the value returned was held by the accumulator at some
  instant between the request and the acknowledge.
- A clear stops the engine issuing addresses, lets the updates under way be
  written, and then zeroes all 512 accumulators and CORR_SWEEPS. A read
  during the clear returns either zero or the old value. The first sweep
  after the clear starts at address 0.
- Clearing CORR_CTRL.enable mid-sweep lets the updates under way be written
  and holds the sweep at its address. Setting it again continues from there
  once S and P are both valid again.
- CORR_CTRL and CORR_SWEEPS are read on the clk_q edge that starts the
  access, with the values held before that edge. A sweep that ends on that
  edge, or a clear that starts or ends there, shows only in a later read.

Coefficient writes and adaptation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A write to COEF_j wins over an update on the same clk_h edge and is not
  lost.
- A frozen coefficient takes the write too, because the estimator clock gate
  opens for a pending coefficient write.
- The load happens before cfg_ack rises. Rows captured after cfg_ack rises
  use the written value at every stage, and rows already in the pipeline can
  use the old value at some stages and the new one at others.
- A coefficient that is not frozen goes on adapting from the written value.
  Updates whose error sets were captured before the write can still be
  applied after it. To load an exact value, software freezes the coefficient
  first.
- The SKEW_I and SKEW_Q estimators of lane 0 never adapt, whatever
  EST_FREEZE holds, because lane 0 is the timing reference. Writes to them
  still load.
- A write to EST_FREEZE, MU_A, MU_B or PREF loads on the clk_q edge that ends
  its reg_sel cycle. Each estimator stage uses the value held when it fires,
  so an update under way can use the old setting in one stage and the new
  one in a later stage.
- A snapshot taken in the cycle of a coefficient write logs either the old
  or the new value.
- A read of COEF_j takes the coefficient register on the clk_q edge that
  ends the lane's reg_sel cycle, with the value held before that edge. An
  update that reaches the register on that edge shows only in a later read.

Resets
------

The two resets are independent, within one limit after power-up or scan
shift (integration notes, Resets). The reset sequence, the registers that
each reset clears and the minimum length of each reset are in the
specification, section Resets.

rst_n
~~~~~

When rst_n is sampled low, the internal reset_done falls on the next
clk_smp edge. The registers are reset only after the drain.

- From the edge after reset_done falls, adc_valid is ignored and out_valid
  is low. Rows still in the pipeline during the drain therefore leave with
  out_valid low.
- out_valid stays low until valid rows arrive after reset_done rises again.
- The contents of the log SRAM and the accumulator SRAMs are kept, because
  they have no reset. Software clears the accumulators after power-up.
- A clear under way when rst_n falls goes on through the drain, stops with
  the clocks and zeroes at most one more address when they restart.
  Addresses that it has not reached keep their values, CORR_CTRL reads 0
  after the reset, and software writes the clear again.

A register request can meet rst_n in any phase. Its outcome:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - request when rst_n is sampled low
     - outcome
   * - already acknowledged
     - the handshake completes normally
   * - finished in clk_q, acknowledge not yet at cfg_ack
     - either cfg_ack rises within the drain, or the request is withdrawn and
       repeated after reset_done
   * - not yet started, or under way in clk_q
     - withdrawn and repeated after reset_done rises
   * - raised during the drain, the hold or the release
     - held until reset_done is seen in clk_cfg, then performed

No cfg_ack rises from the end of the drain until reset_done is seen in
clk_cfg, and an acknowledge raised before the reset is never passed on after
it. A testbench can therefore sort every access by the time its cfg_ack rises.
An access acknowledged before the drain ends took place before the register
reset, so a write then reads back as its reset value. An access acknowledged
later took place after the reset, once as far as the registers show.
Repeating an access is harmless, because a repeated write stores the same
value and a repeated low-half read only reloads the holding register.

While the bridge sees reset_done low in clk_cfg, it drops its request in
every state, on a clk_cfg edge. A request left by power-up or scan shift in
a bridge that rst_cfg_n has not yet reset therefore never reaches the
registers, provided that clk_cfg runs for at least 4 cycles while rst_n
holds reset_done low, or that rst_cfg_n ends before reset_done rises
(integration notes, Resets). Otherwise the request can stay up, and the
clk_q half performs it with the payload registers' contents once it sees
reset_done high.

rst_cfg_n
~~~~~~~~~

rst_cfg_n resets only the clk_cfg half of the bridge. Configuration,
coefficients, the sample stream and both SRAMs are unaffected.

- cfg_ack stays low while rst_cfg_n is low, and afterwards until the clk_cfg
  half has seen the clk_q half idle and reset_done high.
- An access under way when rst_cfg_n falls is performed completely, at its
  own address with its own data, or not at all.
- Such an access is not acknowledged. If cfg_req is still high when the
  bridge is ready again, the access is performed as a new request.
- An interrupted low-half read can have reloaded its holding register, so
  software starts a 64-bit read again from the low half.

Both resets
~~~~~~~~~~~

With rst_n and rst_cfg_n low together, each part behaves as above. A request
raised in the first clk_cfg cycle after both have risen waits for reset_done
and the idle wait of the bridge, and is then performed once.

Test plan
---------

The top-level testbench checks every output against the reference model in
each run, and every register access against its response time above. Runs
are named by ``+test=NAME``. ``make bench`` runs the list of the design's
JSON file, ``make bench-random`` runs it again from three random start
states of every register of the design, and ``make bench-bound-bad`` passes
only when the response-time check fails on a lane whose log reads wait one
clk_q cycle too many (tests/cases).

Release 1.1 adds a twelfth run, monitor, and reads SAT_COUNT and SAT_FLAGS
in the workload, registers, gaps, reset_smp, reset_cfg and mixed runs. ``make
bench-1.1`` and ``make bench-random-1.1`` run the list on the patched copy
of the tree, and ``make bench-monitor-bad-1.1`` passes only when the monitor
run fails on a lane whose flag clear also wins over a clipped row on its
edge. ``make bench-monitor-reset-bad-1.1`` passes only when the gaps run
fails on a lane whose SAT_FLAGS is not cleared by rst_smp.

Release 1.2 keeps the twelve runs, the most that sign-off takes. The mask
cases join the monitor run, and its rst_n sweeps join the gaps and mixed
runs. Every monitor read of the workload, registers, reset_cfg, mixed and
monitor runs also reads SAT_MASK. ``make bench-1.2`` and ``make
bench-random-1.2`` run the list on the 1.2 copy of the tree. Four failing
cases edit that copy's monitor, and each passes only when the named run
fails on the expected read:

- ``make bench-mask-bad-1.2``, monitor run, a SAT_MASK write that also
  clears the flags named by its data,
- ``make bench-mask-count-bad-1.2``, monitor run, a count that ignores the
  mask,
- ``make bench-mask-reset-bad-1.2``, gaps run, a mask that rst_smp does not
  set to 0xF,
- ``make bench-mask-write-bad-1.2``, mixed run, a mask that no write loads.

In release 2.2 the bench holds top reads to their edge. A register of the
top is read on the clk_q edge that starts the access (Accumulator reads),
which the ports do not show. The 2.2 bench accepts the value held before
any clk_q edge from two clk_q periods after the edge that takes the request
to two clk_cfg periods before cfg_ack, the latter excluded: a top access
starts no later than the clk_q edge on which the acknowledge level rises,
and cfg_ack rises on the third clk_cfg edge after that level (Response
times). The corr run reads CORR_SWEEPS 32 times, with a sweep end about
32 - k ns after the edge that takes read k, and ``make
bench-read-edge-bad-2.2`` passes only when that run fails on a register hub
that goes on loading its read data after the access has started
(eco/r2_2/cases).

The runs at 5 ns see clk_cfg in four fixed phases against clk_q. The log run
uses a clk_cfg period of 4.95 ns, within 1% of the specified one, so that
the phase slides through every value. There a log read that waits twice for
the SRAM port takes 11 edges, which a 5 ns clk_cfg never shows.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== =========================================
rule                                            test
=============================================== =========================================
log read against a log write on the SRAM port   log: reads at the smallest decimation in
                                                every lane held to 10 edges, reads of
                                                frozen logs held to 9
read of a log word being written                log: each word read against the
                                                coefficient sets of its time
freeze written during a snapshot                log: six snapshots of lane 2 after freeze
LOG_CTRL write against a snapshot due           log: pointer rates at decimations 0 and 5,
                                                lane 0 passes counted from LOG_STATUS
coefficient write against a snapshot            log: each coefficient of lane 0 written
                                                while it logs, the next word read
accumulator read against the engine's write     corr: reads aimed at the address written
of that address                                 in the read cycle, held to 8 edges when
                                                they wait and 7 otherwise
accumulator read against the sweep, updates     corr: back-to-back reads during sweeps,
under way and the 64-bit holding register       both halves, sums against the model
clear against updates under way                 corr, registers
accumulator read during a clear                 corr: four accumulators, zero or their
                                                value before the clear
clear written while one runs                    corr: second clear, CORR_CTRL polled
                                                against the model
clear against rst_n                             corr: rst_n 160 cycles into a clear,
                                                accumulators on both sides of its stop
enable cleared and set mid-sweep                corr
CORR_CTRL and CORR_SWEEPS reads against the     corr: CORR_SWEEPS read 32 times with a
engine                                          sweep end before, during or after the
                                                access; CORR_CTRL polled through clears;
                                                registers
COEF_j write against an update of the same      overwrite: every coefficient of lanes 1
coefficient                                     and 6 written while they adapt on valid
                                                rows, then read back
COEF_j write to a frozen coefficient            overwrite, registers
COEF_j read against an update                   workload, registers, overwrite: reads of
                                                adapting coefficients
EST_FREEZE, MU and PREF writes against an       registers (EST_FREEZE written with valid
update under way                                rows), overwrite
register access against rst_n                   reset_smp
register access against rst_cfg_n               reset_cfg
register access against both resets             reset_both
request raised during the drain, hold or        reset_smp, reset_both: requests raised on
release                                         the edge that ends the reset
request present when rst_cfg_n rises            reset_cfg: every other cut keeps cfg_req
                                                high
low-half read cut by a reset                    reset_smp, reset_cfg: log reads cut, then
                                                read again from the low half
=============================================== =========================================

Reset rules
~~~~~~~~~~~

=============================================== =========================================
rule                                            test
=============================================== =========================================
rst_n alone                                     reset_smp, gaps, mixed, corr
rst_cfg_n alone                                 reset_cfg
each reset in mid-traffic                       reset_smp, reset_cfg, reset_both: valid
                                                ADC rows and register transfers under way
an access in the first cycle after each reset   reset_smp: cfg_req raised as rst_n rises;
ends                                            reset_cfg: sampled on the first edge that
                                                samples rst_cfg_n high; reset_both: raised
                                                as the later reset ends
minimum length alone                            reset_smp (rst_n of 72 cycles), reset_cfg
                                                (rst_cfg_n of 4)
minimum length together                         power-up of every run (72 and 4),
                                                reset_both every fourth step
from a random start state                       ``make bench-random``, all runs from three
                                                random starts
each cycle of a transfer between clocks         reset_smp: rst_n in each of 60 clk_smp
                                                cycles of a write and every other cycle
                                                of a log read; reset_cfg: rst_cfg_n in
                                                each of 16 clk_cfg cycles of a write and
                                                of a log read; reset_both: both in each
                                                of 16 clk_cfg cycles of a write; gaps and
                                                mixed: rst_n in each of 56 clk_smp cycles
                                                of a monitor write and of a monitor read
=============================================== =========================================

Gaps:

- No accumulator read meets a reset. The reset runs do not follow the
  correlation engine, so a low-half accumulator read cut by rst_n or
  rst_cfg_n is untested. The log reads cut by both resets cover the same
  paths of the bridge and the register bus.
- The random start states are checked by ``make bench-random`` on the RTL and
  by sign-off's netlist runs, not by sign-off's bench on the RTL.
- Simulation resolves every synchronizer in one cycle, so the late figures
  are never reached and are not checked.
- After rst_cfg_n alone the runs reach 21 edges, where a log read may take 24
  (taken by edge 14, then 10). After rst_n and after both resets they reach
  the bounds of the accesses that they make.
- Only rst_n gets pulses shorter than its minimum (8 to 12 cycles), and only
  after a complete reset, as the specification allows.

Saturation monitor
~~~~~~~~~~~~~~~~~~

Every SAT_COUNT and SAT_FLAGS read is compared with the model. In the
directed phases of the monitor run each lane has fixed inputs and
coefficients, so that it clips at one clamp on every valid row or at none,
and the test also expects its count to equal the rows that left with
out_valid high.

=============================================== =========================================
rule                                            test
=============================================== =========================================
offset clamp in I and in Q, both ends           monitor: lanes 0 and 1, values of +-2,100
                                                before saturation
gain clamp in I and in Q, both ends             monitor: lanes 2 and 3, GAIN of +-1.5 on
                                                inputs of 1,800
skew clamp in I and in Q, both ends             monitor: lanes 4 and 5, SKEW of 0x7FFF
                                                and 0x8000 against neighbors far apart
I/Q clamp from s_q and from s_i                 monitor: IQ_GAIN near 2 in lane 6, IQ_PHASE
                                                near 2 in lane 7
I/Q clamp on Q only                             monitor: a large I with IQ_GAIN near 2
                                                counts nothing (lane 7, then lane 6)
a value on an end of the range is no clip       monitor: a gain value of exactly 2,047 after
                                                an offset clip and an I/Q value of exactly
                                                -8,192 after a skew clip set no flag of
                                                their own
a neighbor's clip brings no bit                 monitor: lanes beside clipping lanes count
                                                nothing
row with out_valid low                          monitor: isolated valid rows (every second
                                                and third) count nothing, gaps of 1 to 5
                                                rows leave exactly the rows with out_valid
                                                high, and lane 7 also clips the zeroed
                                                invalid rows
counted row while SAT_COUNT is all ones         monitor: lane 1 loaded 128 rows short,
                                                lane 3 512 short and read 12 times as it
                                                climbs, lane 4 loaded with 0xFFFFFFFE
                                                while rows count
flags set while SAT_COUNT is all ones           monitor: lane 2 loaded with all ones and
                                                cleared, then reads 0x2
write of 0xFFFFFFFF to SAT_COUNT                registers (lanes 0 and 7), monitor (lane 2)
SAT_COUNT write on the edge of a counted row    monitor: two writes to every lane while
                                                every row counts (4 clears, 4 loads just
                                                below all ones), each read at once and
                                                again once the rows stop
SAT_FLAGS write on the edge of a counted row    monitor: six clears of every lane against
                                                one gain clip row after offset clip rows,
                                                the row one cycle later each time
read on the edge of an increment                monitor, workload, reset_cfg: reads while
                                                rows count
write 1 to clear, other bits kept               monitor: 0xFFFFFFF2 leaves bit 0, and in
                                                every lane 0x1 leaves 0x2 of 0x3;
                                                registers: all ones clears and reads 0
reset values, REVISION, unmapped 0x009          registers
unmapped 0x009 to 0x00F beside the monitor      monitor: all ones written to each in every
                                                lane with every count and flag set, read
                                                back as 0, the monitor unchanged
rst_n in the middle of a write                  reset_smp: every fourth of the 60 writes
                                                goes to SAT_COUNT of lane 3 or 7
rst_n against SAT_COUNT and SAT_FLAGS writes    gaps: 56 writes, loads and clears in turn,
while rows clip                                 with rst_n in clk_smp cycle 1 to 56 after
                                                the request; lane 0 and the target lane
                                                clip at the offset clamp before each reset,
                                                and afterwards both registers read 0, or
                                                the written count where cfg_ack came after
                                                the drain
read against rst_n while rows clip              mixed: 56 reads of SAT_COUNT and SAT_FLAGS
                                                with rst_n in clk_smp cycle 1 to 56 after
                                                the request; a read acknowledged in the
                                                drain returns the value held before the
                                                lane took it (SAT_FLAGS 0x1), a read
                                                acknowledged after it returns 0
request raised during the drain, hold or        gaps: 12 SAT_COUNT loads requested 2, 30,
release                                         66, 80 and 95 cycles after rst_n falls and
                                                as it rises, after pulses of 72 and 8
                                                cycles, read back as written; mixed: 12
                                                reads requested the same way return 0
rst_cfg_n alone                                 reset_cfg: every SAT_COUNT holds a written
                                                value and lane 3 counts through 32 cuts
clip bits from a random start state             ``make bench-random-1.1``
workload                                        workload: 400 full-scale rows on the
                                                adapted coefficients, every lane read at
                                                the end
=============================================== =========================================

The flag clear must meet the gain clip row on its edge in at least one
trial, which then reads 0x2. The monitor run fails if none does.

Gaps:

- No run counts from zero past all ones, because that takes 2^32 valid rows,
  4.3 s of simulated time at one row per cycle, where all runs together
  simulate about 0.3 ms. Saturation is reached only from a loaded value.
- No read shows a row that the lane counts in the drain, where it already
  leaves the top with out_valid low. In the sweep of the mixed run, every
  read that cfg_ack returned within the drain was taken by the lane 9 to 47
  clk_smp edges before the first edge that sampled rst_n low, and every read
  taken later was repeated after reset_done. Such a row is therefore not
  visible at the ports, and the model counts it as the lane's valid rule
  says.
- No write reaches the monitor on the first clk_smp edge after the lane's
  rst_smp is released. A load requested during the reset waits until the
  bridge has seen reset_done, and in the gaps run such loads reach lane 0
  26 to 34 clk_smp edges after the last edge of rst_smp. The reset value of
  the SAT_COUNT edge detector is therefore not seen at the ports.

Count mask
~~~~~~~~~~

Every SAT_MASK read is compared with the model, and the mask cases also
expect their own values. In the first mask phases of the monitor run each
lane clips at one clamp on every valid row, and masks, clears and counts
change only in quiet stretches, so that a lane's count equals the rows that
left with out_valid high while its mask let its clamp count.

=============================================== =========================================
rule                                            test
=============================================== =========================================
each mask bit alone, against a clip at each     monitor: two settings with one clamp per
clamp in I and in Q                             lane (offset, gain and skew clamps in I
                                                and in Q, the I/Q clamp from s_q and from
                                                s_i), in which every lane takes each
                                                single-bit mask for 100 cycles
SAT_MASK 0, flags still set                     monitor: the first mask phase of each
                                                setting, flags cleared before it and read
                                                after
reset value counts as in release 1.1            monitor: the last mask phase of each
                                                setting; every 1.1 case on the 1.2 copy
read of 0x009, reg_wdata[31:4] ignored          registers: 0xF in every lane at reset,
                                                0x0 and 0xFFFFFFF5 written to lanes 0 and
                                                7 read back as 0x0 and 0x5; monitor
REVISION reads 2                                registers, monitor
unmapped 0x00A to 0x00F                         registers (0x00A, 0x00F); monitor: all
                                                six in every lane with every flag set
counted row on edge E+1 of a SAT_MASK write     monitor: 48 writes that stop or start the
                                                count of a lane whose every row clips,
                                                read at once and again in a quiet stretch
mask write, then flags write, and the reverse   monitor: both orders in every lane, the
                                                second request raised as the first ends
                                                and each write after an access whose
                                                address bit 0 differs; then both orders
                                                while every row clips
mask change while SAT_COUNT is all ones         monitor: lanes 2 and 6 climb to all ones
                                                and read 0xFFFFFFFF after each of six
                                                masks
SAT_COUNT written while SAT_MASK is 0           monitor: lane 5 holds the written value
                                                over four reads while its rows clip, then
                                                counts once its mask opens
rst_n in the middle of a SAT_MASK write         gaps: 56 writes with rst_n in clk_smp
                                                cycle 1 to 56 after the request, read
                                                back as 0xF, or as written where cfg_ack
                                                came after the drain; every fourth step
                                                then counts offset clips under the reset
                                                value
rst_n in a SAT_MASK write to a clipping lane    gaps: 13 writes to a lane whose offset
                                                clamp clips on valid rows, rst_n in
                                                clk_cfg cycle 0 to 12 after the request;
                                                the mask reads 0xF, or as written where
                                                cfg_ack came after the drain, SAT_FLAGS
                                                and SAT_COUNT read 0, and the offset
                                                clips that follow count under the mask
                                                held
random SAT_MASK writes                          mixed: random values on random lanes
                                                while rows flow, half of them on a lane
                                                whose offset clamp clips, each read back
                                                with SAT_COUNT read at once and again in
                                                a quiet stretch
SAT_MASK read against rst_n                     mixed: 28 reads with rst_n in cycles 1 to
                                                55, 0x6 in the drain and 0xF after it
SAT_MASK write requested during the drain,      gaps: six writes requested 2, 30, 66, 80
hold or release                                 and 95 cycles after rst_n falls and as it
                                                rises, read back as written
rst_cfg_n alone                                 reset_cfg: every lane keeps its own mask
                                                through 32 cuts; 16 SAT_MASK writes of
                                                lane 3 cut in each clk_cfg cycle, each
                                                performed once or not at all
workload                                        workload: lanes 4 to 7 count with 0x3
                                                through the full-scale rows, every lane
                                                read at the end
mask from a random start state                  ``make bench-random-1.2``
=============================================== =========================================

The response-time check can fail a correct access that follows a read
acknowledged in the drain when no valid row comes after it, because the
scoreboard then cannot tell when reset_done rose. Every step of the reset
sweeps in the gaps and mixed runs therefore waits until 106 clk_smp
cycles after rst_n fell before it makes the next request, and so does the
mixed run after each of its random rst_n pulses.

Gaps:

- How many of the mixed run's random SAT_MASK writes meet a counted row
  depends on the simulator's random sequence (nine writes a run in ``make
  bench-1.2``), so that meeting is likely but not certain in any one run.
- Where cfg_ack of a cut SAT_MASK write comes 60 to 72 clk_smp cycles after
  rst_n fell, the gaps run takes the mask that it then expects from a read
  that the model checks, not from a value of its own.
