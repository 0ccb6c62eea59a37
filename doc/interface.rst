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
already gives (port budgets, pin edges, pipeline latency, coefficient
formats, reset lengths) are referred to by its section and not repeated.

Top ports
---------

The top is ``panaca_dfe``. Every port register samples on the rising edge of
its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - bits
     - clock
     - function
   * - clk_smp
     - in
     - 1
     -
     - sample clock, source of clk_h and clk_q
   * - rst_n
     - in
     - 1
     - clk_smp
     - reset of the clk_smp, clk_h and clk_q logic, active low, synchronous
   * - adc_valid
     - in
     - 1
     - clk_smp
     - the row on adc_data is valid
   * - adc_data
     - in
     - 192
     - clk_smp
     - one row, 24 bits per lane with I in the low 12 bits, lane 0 lowest
   * - out_valid
     - out
     - 1
     - clk_smp
     - the row on out_data is valid, low during reset
   * - out_data
     - out
     - 224
     - clk_smp
     - one corrected row, 28 bits per lane with I in the low 14 bits, lane 0
       lowest, not specified while out_valid is low
   * - clk_cfg
     - in
     - 1
     -
     - register port clock, asynchronous to the other clocks
   * - rst_cfg_n
     - in
     - 1
     - clk_cfg
     - reset of the clk_cfg half of the register bridge, active low,
       synchronous
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - request level
   * - cfg_wr
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 16
     - clk_cfg
     - word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - acknowledge level, low during reset
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - read data, valid while cfg_ack is high after a read
   * - scan_clk
     - in
     - 1
     -
     - shift clock
   * - scan_mode
     - in
     - 1
     -
     - 1 puts scan_clk on the roots of clk_smp, clk_h, clk_q and clk_cfg
   * - scan_en
     - in
     - 1
     -
     - shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs, not specified in func mode

The exact bit slices of adc_data and out_data, the port budgets and the pin
edges are in the specification, section Ports. In func mode scan_mode and
scan_en are held at 0.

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
valid. The estimators skip every error set that uses an invalid row, and the
correlation engine holds its sweep while either of its snapshots is invalid,
so neither adapts on or adds the zeroed data.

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

The bridge passes the request level into clk_q through a two-flop
synchronizer and the acknowledge back in the same way. Counted from the first
clk_cfg edge that samples cfg_req high to the edge that raises cfg_ack, the
worst case is built up as follows.

=================================================== ======== ============
step                                                clock    worst cycles
=================================================== ======== ============
port register and request level                     clk_cfg  2
request synchronizer, including the phase           clk_q    3
decode, lane bus access and response register       clk_q    6
acknowledge synchronizer, including the phase       clk_cfg  3
cfg_ack output register                             clk_cfg  1
=================================================== ======== ============

The lane bus step is the slowest access, a log-window read that first waits
one cycle for the SRAM port (see `Coefficient log reads`_). An accumulator
read takes at most 4 clk_q cycles in that step. With 6 clk_cfg and 9 clk_q
cycles the sum is 66 ns, or 14 clk_cfg cycles when rounded up. They are upper bounds
derived from the specification's structure and are to be confirmed against
the RTL.

=================================================== ======================= ===================
case                                                counted from            bound (clk_cfg)
=================================================== ======================= ===================
any access, no reset during it                      cfg_req sampled high    14
cfg_ack falling                                     cfg_req sampled low     10
request present when rst_cfg_n rises                rst_cfg_n sampled high  31
request outstanding across rst_n                    reset_done rising       17
=================================================== ======================= ===================

The bound after rst_cfg_n adds the wait for an access that was under way
(9 cycles) and the idle wait of the specification, section Resets, to the
plain bound. The bound across rst_n counts from the rise of the internal
reset_done, whose delay after rst_n is set by the reset sequencer.

Registers
---------

Addresses are word addresses on cfg_addr. Bit 15 selects the top (0) or the
lanes (1), and lane k answers at 0x8000 + 0x400 k, so cfg_addr[12:10] is the
lane number and cfg_addr[9:0] the lane register. Addresses from 0xA000 up
are unmapped.

Rules for every register:

- Writes to read-only registers and to unmapped addresses are ignored.
- Reads of unmapped addresses return 0.
- Bits outside the listed fields read 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

================= ============= ====== ========== ==================================================
address           name          access reset      fields
================= ============= ====== ========== ==================================================
0x0000            ID            RO     0x50444645 identification
0x0001            TOP_INFO      RO     constant   [3:0] DERIV_TAPS
0x0002            CORR_CTRL     RW     0          [0] enable, [1] clear, which reads 1 while
                                                  clearing
0x0003            CORR_SWEEPS   RO     0          [31:0] sweeps completed since the last clear,
                                                  saturating
0x0004            SCRATCH       RW     0          [31:0] free for software
0x4000 to 0x43FF  ACC window    RO     none       addr[9:1] selects accumulator {r, lag, a, b},
                                                  addr[0] the half
================= ============= ====== ========== ==================================================

In the ACC window, r selects the product (0 II, 1 QQ, 2 IQ, 3 QI), lag is 0
for S with S and 1 for S with the previous snapshot P, and a and b are lane
numbers (the specification, section Correlation engine). Writing 1 to
CORR_CTRL[1] starts a clear, and writing 0 there has no effect.

Lane registers
~~~~~~~~~~~~~~

Offsets are on cfg_addr[9:0], which the lane sees as reg_addr.

================= ============= ====== ========== ==================================================
offset            name          access reset      fields
================= ============= ====== ========== ==================================================
0x000             LANE_INFO     RO     constant   [2:0] lane_id, [11:8] DERIV_TAPS
0x001             EST_FREEZE    RW     0xFF       [7:0] bit j freezes coefficient j
0x002             MU_A          RW     0x10101010 MU_0 [4:0], MU_1 [12:8], MU_2 [20:16],
                                                  MU_3 [28:24]
0x003             MU_B          RW     0x10101010 MU_4 to MU_7 in the same places
0x004             PREF          RW     0x00400000 [26:0] reference power of GAIN_I and GAIN_Q
0x005             LOG_CTRL      RW     0x00000001 [0] freeze, [15:8] decim
0x006             LOG_STATUS    RO     0          [7:0] next word address, [8] wrapped
0x010 to 0x017    COEF_0 to     RW     note 1     [15:0] coefficient j at offset 0x010 + j,
                  COEF_7                          read sign-extended to 32 bits
0x200 to 0x3FF    LOG window    RO     none       addr[8:1] selects the word, addr[0] the half
================= ============= ====== ========== ==================================================

Note 1. The reset value of each coefficient, its index and its format are in
the specification, section Number formats. A read of COEF_j returns the
clk_smp coefficient register that the datapath uses, not the accumulator.

64-bit windows
~~~~~~~~~~~~~~

The ACC window and each lane's LOG window return 64-bit values through a
holding register of their own. Software reads the low half first and the high
half second.

- A read with addr[0] = 0 copies all 64 bits into the holding register and
  returns bits [31:0].
- A read with addr[0] = 1 returns bits [63:32] of the holding register,
  whatever entry the address names.
- A high half read before any low half read after reset returns a value that
  is not specified.

Because the two halves come from one copy, a value that changes between the
two reads cannot tear.

Lane ports
----------

The lane is ``dfe_lane``, placed eight times as u_lane0 to u_lane7. All its
ports sit on the edge that faces the spine.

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
     - clocks from the top dividers, all three carry scan_clk in shift mode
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
     - neighbor samples from the exchange, slot order in the specification,
       section Exchange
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

Plain registers and high-half log reads answer in the cycle after reg_sel.
Low-half log reads answer within the limit of the specification, section
Ports, which covers the wait for the SRAM port. A lane whose reg_sel stays
low keeps reg_ack low.

Where requests meet
-------------------

Coefficient log reads
~~~~~~~~~~~~~~~~~~~~~

coef_log writes a snapshot as two consecutive words and leaves at least two
clk_q cycles free between snapshots.

- A low-half read of the LOG window that finds the SRAM port taken by a log
  write waits one clk_q cycle at most and then takes the port. The log word
  due in that cycle waits in a one-word buffer and is written in the next
  free cycle, so no log word is lost and no read waits longer.
- A read of a word that is being written, or that waits in the buffer,
  returns either the old or the new word. The order is free, and both halves
  still come from one 64-bit value.
- While logging runs, the two words of one snapshot can come from different
  snapshots. Software sets LOG_CTRL.freeze before it reads a history. A
  snapshot that has started when freeze is written is completed, so a frozen
  log holds whole snapshots only.
- LOG_STATUS read during a snapshot returns the address before or after the
  word being written.
- A write to LOG_CTRL restarts the snapshot interval, so the first snapshot
  after it comes one full interval later, at the new spacing.

Accumulator reads
~~~~~~~~~~~~~~~~~

The four accumulator SRAMs have one read port each, shared by the engine and
the register port.

- A low-half read takes the read ports for one clk_q cycle. The engine issues
  no address in that cycle and keeps its place in the sweep, so every
  accumulator still gets one update per sweep. The read delays the
  sweep by one cycle and loses no update.
- If the engine writes the addressed accumulator in that same cycle, the read
  waits one cycle and returns the updated value.
- If an update of that accumulator has been read by the engine and not yet
  written, the read returns the value before that update.
- In every case the value returned was held by the accumulator at some
  instant between the request and the acknowledge.
- Writing CORR_CTRL.clear stops the engine issuing addresses, lets updates
  already under way be written and then zeroes all 512 accumulators and
  CORR_SWEEPS. A read during the clear returns either zero or the old value.
  The first sweep after the clear starts at address 0.
- Clearing CORR_CTRL.enable mid-sweep lets updates under way be written and
  holds the sweep at its address. Setting it again continues from there.

Coefficient writes and adaptation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A write to COEF_j loads the accumulator on both clk_h edges of the clk_q
  cycle that presents it, ahead of any update on those edges. The write wins
  over adaptation and is not lost.
- A frozen coefficient takes the write too, because the estimator clock gate
  opens while an access to its branch is pending.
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
- A change of EST_FREEZE, MU_A, MU_B or PREF applies to updates from the next
  clk_h edge on. Whether the update on the edge of the write uses the old or
  the new setting is free.
- A snapshot taken in the cycle of a coefficient write logs either the old
  or the new value.

Resets
------

The two resets are independent. The reset sequence, the drain length and
the minimum length of each reset are in the specification, section Resets.

rst_n
~~~~~

When rst_n is sampled low, the internal reset_done falls at once. The
registers are reset only after the drain.

- Rows captured before reset_done falls leave normally during the drain.
  The last of them leaves with out_valid low, since its next row is invalid.
- From reset_done falling, adc_valid is ignored and out_valid stays low until
  valid rows arrive after reset_done rises again.
- All registers, coefficients and the log pointer take their reset values.
  The contents of the log SRAM and the accumulator SRAMs are kept, because
  they have no reset. Software clears the accumulators after power-up.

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

rst_cfg_n
~~~~~~~~~

rst_cfg_n resets only the clk_cfg half of the bridge. Configuration,
coefficients, the sample stream and both SRAMs are unaffected.

- cfg_ack stays low while rst_cfg_n is low, and afterwards until the clk_cfg
  half has seen the clk_q half idle and reset_done high.
- An access under way when rst_cfg_n falls is performed completely, at its
  own address with its own data, or not at all. The address, write-data and
  direction registers have no reset, so a write cannot mix old and cleared
  bits or land on another register.
- Such an access is not acknowledged. If cfg_req is still high when the
  bridge is ready again, the access is performed as a new request.
- An interrupted low-half read can have reloaded its holding register, so
  software starts a 64-bit read again from the low half.

Both resets
~~~~~~~~~~~

With rst_n and rst_cfg_n low together, each part behaves as above. A request
raised in the first clk_cfg cycle after both have risen waits for reset_done
and the idle wait of the bridge, and is then performed once.
