Mutant survivors, run 1
=======================

The mutant check of the function sign-off passed its bars on both levels,
but left survivors that the bench should have caught. We looked at each of
them in the lane draw and in the top draw, improved the bench where a
survivor could show at the ports, and ran the bench, coverage and mutant
checks of both levels again. The RTL is unchanged.

Tests added
-----------

- The log run now fills lane 0's log in short passes before anything else.
  The estimators stay frozen, and before each pass OFF_I and IQ_PHASE get
  new values. LOG_STATUS, read after each freeze, tells which words the pass
  wrote, so every word has a known value. A pass is shorter than 64 words,
  so a word and the word 64 away hold different values. Every third word of
  the 144 filled is read back, both halves, and compared exactly.
- The log run also reads 32 words of lane 0 while it logs at the smallest
  decimation, so lane 0 meets reads that wait for the SRAM port.
- Every register access that starts clear of a reset is held to the
  response time of its class (Panaca-DFE ports and registers, section
  Response times). The bench's count
  comes out one edge above the table in every class, releases included, so
  each check allows the table figure plus one. Every class reaches its bound
  exactly in the passing runs.
- The release of cfg_ack is held to 4 edges in the same count (the old bound
  was 10).
- Part of the registers run raises cfg_req on the very edge that finds
  cfg_ack low, as the handshake allows.

Results
-------

=================================================== ========== ====================== ======================
mutant                                              draw       before                 after
=================================================== ========== ====================== ======================
lane 26, log read address bit 6 inverted            lane all   survived               caught (log)
lane 98, read_waited held at 0                      lane       survived               survived
lane 29, read_waited set after a read that went     lane all   survived               survived, unreachable
lane 92, term_valid stuck at 1                      lane       survived               survived, unreachable
lane 18, prior_valid loads 1 out of reset           lane all   survived               survived, unreachable
lane 16, grad_iq_gain bit 3 stuck at 0              lane all   survived               survived
top 1, cfg_bridge.sv line 104, release condition    top all    survived               caught (workload)
top 91, word_high_pending of lane 4 set             top        survived               caught (log)
top 97 and 109, idle count of the bridge            top        survived               caught (reset_cfg)
top 94 and 106, read_go of lanes 2 and 5 always     top        survived               survived
waits
top 4 and 25, read_ready and read_pending of lane   top all    survived               survived, harmless
7 not reset
=================================================== ========== ====================== ======================

The counts of both draws, before (lane from this run's first mutant check,
top from the last one before it) and after:

========== ========================= ========================= =========================
level      draw                      before                    after
========== ========================= ========================= =========================
dfe_lane   all, bar 26 of 30         26 caught, 4 survived     27 caught, 3 survived
dfe_lane   control, bar 14 of 20     18 caught, 2 survived     18 caught, 2 survived
panaca_dfe all, bar 26 of 30         27 caught, 3 survived     28 caught, 2 survived
panaca_dfe control, bar 14 of 20     15 caught, 5 survived     18 caught, 2 survived
========== ========================= ========================= =========================

Hung runs count as caught, and the top's control draw has one mutant
proved equivalent.

Lane 26 fails the log run on its first word::

   MISMATCH t=7565800 edge 7565: lane 0 log word 0 reads 0x3c033c02_3c010228, written 0x3c033c023c010100

Top 1 fails on the release bound (here in a run of the registers test)::

   MISMATCH t=2560800 edge 2560: cfg_ack fell 6 clk_cfg cycles after cfg_req, bound 5

Survivors
---------

Lane 98 removes the priority of a read that has waited once, so a low-half
log read can wait two clk_q cycles, one for each word of a snapshot. Lane 0
now meets such reads, but the extra clk_q cycle never moved cfg_ack past the
bound of the log class (11 edges in the bench's count, in both the design and
the mutant). The lane bus latency itself is not visible at the top's ports,
and the bench may not reach inside the design, so this survivor stays.

Lane 29 sets read_waited also in the cycle after a read takes the port. In
that cycle read_pending is low unless a new low-half read starts on the
cycle after the port was taken, but the lane acknowledges two cycles later
and reg_hub keeps one access outstanding, so no top input sequence reaches
the difference. The check proves nothing here because the lane's own inputs
are free at its level.

Lane 92 lets lane 0's estimators treat the row term as valid. An error set
needs nb_valid as well, and nb_valid is the out_valid register, which is
high only when every lane's dout_valid was high, lane 0's included, and
reset_done was high. row_valid is lane 0's dout_valid of the same edge, and
it is cleared only while reset_done is low. So row_valid is high whenever
nb_valid is, and the mutant changes no update that the top can produce. The
same reasoning covers lane 18, whose prior_valid only lane 7 uses.

Top 4 and 25 drop the reset of the log's read_ready and read_pending. From
any start state both clear within three clk_q cycles of reset, because the
snapshot word flags are reset and a pending read then takes the port at
once. The lane's clk_q reset lasts four clk_q edges, and reg_hub starts no
access during it, so the design leaves reset in the same state. A read that
such a start issues only reloads read_hold, which is not specified before a
low-half read. The mutant runs start every register at 1 and pass, which
agrees with this, but it is an argument and not a proof.

Top 94 and 106 make every low-half log read of lane 2 or 5 wait one
clk_q cycle, which the lane bus latency of the log class allows. They are
caught only if the wait shows in cfg_ack, and, as with lane 98, the extra
cycle never moved cfg_ack past the log class bound at the bench's clock
phases.

Lane 16, an estimator gradient bit, was not analysed in this run.

Bench run time
--------------

The eleven runs took 5.0 s together in Verilator at the lane's bench check
(corr 1.2 s, the longest), against 40 s allowed. ``make bench`` passed all
eleven runs in the simulator as well.
