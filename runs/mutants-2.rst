Mutant survivors, run 2
=======================

Run 1 left lane mutant 98 and top mutants 94 and 106 alive, three log reads
that wait a clk_q cycle too long, and never looked at lane mutant 16. We
found two faults behind the first three, one in the bench and one in the
response-time table, changed the bench and the interface notes, and ran the
function sign-off of both levels again (``--only
lock,design,bench,coverage,mutants``). The RTL and the draw are unchanged.

Cause
-----

The bench counted a response as ``int'((ack - request) / period + 0.5)``.
The difference is a whole number of clk_cfg periods, and SystemVerilog
rounds a real to the nearest integer, so every count came out one edge high.
Run 1 read this as a property of the table and allowed each figure plus one.
A debug trace of one top read showed the real count::

   req_level up 268.3 ns, ack_level up 283.5 ns, cfg_ack up 298.3 ns
   bench count 7, clk_cfg periods 6, table 6

With the count fixed and no slack, two more faults showed.

- The table gave 10 edges for every low-half log read. That is the bound of
  a read that meets a log write and waits, so a read of a frozen log that
  waited for nothing (top 94 and 106) still passed. The row is now 9 for a
  frozen log and 10 while the lane logs.
- The acknowledge level of the clk_q half rises on clk_q edge k after the
  request is taken, and cfg_ack at most ceil(4k / 5) + 2 edges after it.
  A read that waits twice (lane 98, k = 10) therefore takes 10 edges at
  every phase of a 5 ns clk_cfg, the same as a read that waits once. The log
  run now uses a clk_cfg of 4.95 ns, within 1% of the specified period, at
  which k = 10 gives 11 edges for part of the phases. The table holds for
  every class there.

The reset rows of the table gave completion bounds with the late allowance
and the longest access folded in (31, 17 and 25 edges). They now give the
edge that takes the request after each reset (14, 4 and 11, late 16, 5 and
12), and the bench adds the access's own figure.

Tests added
-----------

- Every access is held to its class figure from the edge that takes it, an
  accumulator read to 8 only where the model shows it waiting for the
  engine's write, a log read to 10 only while its lane logs. Releases are
  held to 4.
- overwrite: every lane's I/Q estimators adapt with MU_6 and MU_7 from 0 to
  3, so the low gradient bits reach the accumulators, and are read back
  after 1,000 cycles. Lanes 1 and 6 take a write to every coefficient while
  they adapt on valid rows.
- log: every lane frozen and read at the end, and lane 0's coefficients
  written while it logs.
- corr: reads aimed at the address that the engine writes in the read cycle
  (6 of 16 wait), reads during a clear, a second clear, and rst_n 160
  cycles into a clear.
- reset_smp, reset_cfg, reset_both: each reset in every cycle of a
  transfer, log reads cut as well, and a request on the edge that ends each
  reset.
- ``make bench-bound-bad`` applies tests/cases/log_read_wait.patch, which
  makes every log read wait once, and passes only when the log run fails::

     MISMATCH t=8064350 edge 8064: cfg_ack of a log low-half access to 0x8200 after 10 clk_cfg edges, bound 9

Results
-------

========================================== ========== ============== ===============================
mutant                                     draw       run 1          run 2
========================================== ========== ============== ===============================
lane 16, grad_iq_gain bit 3 stuck at 0     lane all   survived       caught (overwrite)
lane 98, read_waited held at 0             lane       survived       caught (log)
lane 29, read_waited set after a read      lane all   survived       survived, unreachable
that went
lane 92, term_valid stuck at 1             lane       survived       survived, unreachable
lane 18, prior_valid loads 1 out of reset  lane all   survived       survived, unreachable
top 94 and 106, read_go of lanes 2 and 5   top        survived       caught (log)
always waits
top 4 and 25, read_ready and read_pending  top all    survived       survived, harmless
of lane 7 not reset
========================================== ========== ============== ===============================

========== ========================= ========================= =========================
level      draw                      run 1                     run 2
========== ========================= ========================= =========================
dfe_lane   all, bar 26 of 30         27 caught, 3 survived     28 caught, 2 survived
dfe_lane   control, bar 14 of 20     18 caught, 2 survived     19 caught, 1 survived
panaca_dfe all, bar 26 of 30         28 caught, 2 survived     28 caught, 2 survived
panaca_dfe control, bar 14 of 20     18 caught, 2 survived     20 caught, 1 equivalent
========== ========================= ========================= =========================

Hung runs count as caught. From the sign-off reports::

   lane 16: MISMATCH t=23599000 edge 23599: lane 5 out I -2360 Q 859, model I -2360 Q 860 (row captured at edge 23582)
   lane 98: MISMATCH t=25364600 edge 25364: cfg_ack of a log low-half access to 0x8adc after 11 clk_cfg edges, bound 10
   top 94:  MISMATCH t=38640500 edge 38640: cfg_ack of a log low-half access to 0x8a02 after 10 clk_cfg edges, bound 9
   top 106: MISMATCH t=45243800 edge 45243: cfg_ack of a log low-half access to 0x97a8 after 10 clk_cfg edges, bound 9

Coverage stays at 100% of lines and branches in the lane, and at 100% of
lines and 99.6% of branches at the top (the scan_mode branch of clk_rst).

Survivors
---------

The five survivors are the ones that run 1 analysed, and the arguments
stand.

- Lane 29 sets read_waited also in the cycle after a read takes the port.
  read_pending is then low unless a new low-half read starts in that cycle,
  but the lane acknowledges two cycles later and reg_hub keeps one access
  outstanding, so no top input sequence reaches the difference.
- Lane 92 lets lane 0's estimators treat the row term as valid. A set also
  needs nb_valid, the out_valid register, which is high only when lane 0's
  own dout_valid was high and reset_done was high, so row_valid is high
  whenever nb_valid is. Lane 18, whose prior_valid only lane 7 uses, follows
  the same reasoning.
- Top 4 and 25 drop the reset of lane 7's read_ready and read_pending. From
  any start both clear within three clk_q cycles, since the snapshot word
  flags are reset and a pending read takes the port at once, and rst_q lasts
  four clk_q edges with no access started. A stray read only reloads
  read_hold, which is not specified before a low-half read. This is an
  argument, not a proof.

Run time
--------

The eleven runs took 5.9 s together in Verilator at the lane's bench check
and 6.3 s at the top's (reset_smp 2.1 s, the longest), against 40 s. ``make
bench`` passed all eleven in the simulator in 8.5 s and ``make
bench-random`` all 33 runs from three random starts in 20 s.

Not run: the netlist runs and every check after mutants. The late figures
are never reached in simulation, and after rst_cfg_n alone the runs reach
21 edges where a log read may take 24.
