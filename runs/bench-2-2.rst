Bench of release 2.2
====================

Release 2.2 repairs three faults of the 2.0 RTL: estimators that diverge
on a CW tone at an odd multiple of 1/32 of the full rate, a register write
that nobody requested after power-up with rst_cfg_n after rst_n, and a
one-edge rst_n pulse on the last two edges before reset_done that the
release sequencer loses. We changed the reference model to the 2.2 LMS
update (eco/r2_2/20-model.patch) and added a test of each fault to the
top's bench (eco/r2_2/25-bench.patch). Each test fails on the 2.0 RTL with
its own verdict and passes on the 2.2 RTL (eco/r2_2/10-rtl.patch).

Model
-----

Each clk_h update now takes two error sets. Set A is the one of the
specification's table, set B takes every term one row older, and the
gradient is the sum of both. The accumulator steps by that sum shifted by
MU_j + 1, and only when every row of both sets was valid. The model keeps
a third out-stage row for the terms of lanes 0 and 7 that are two rows
old, and its LMS loop count now reaches 24, the bound, for set B of those
lanes::

   LMS loop 24 clk_smp cycles from lane input to coefficient register, bound 24

With the 2.0 model the 2.2 RTL fails every run that adapts, and with the
2.2 model so does the 2.0 RTL, for example::

   MISMATCH t=2554204 edge 2812: lane 2 out I 1192 Q 792, model I 1188 Q 788 (row captured at edge 2795)

Tests
-----

The list already has the twelve runs that sign-off allows, so each test is
a run of its own for the make targets and also part of a list run: the
tone scene ends the skew run, the power-up order starts the reset_cfg
run and the release pulses end the reset_smp run. A test's verdict is
printed even after the scoreboard's first ten mismatches, because on the
2.0 RTL the 2.2 model gives those first.

- tone. One complex tone of amplitude 700 at 5/32 of the full rate, with
  sub-ADC offsets up to 150 LSB, gains 0.92 to 1.08, sampling times up to
  0.025 sample periods (none in lane 0) and an I/Q imbalance of 1.06 and
  4 degrees. The output of all lanes is fitted to the ideal tone with one
  complex gain over 1,024 cycles before and after adapting, with PREF 16 x
  700^2 / 2 and EST_FREEZE 0. It fails when the fit after adapting is
  worse and when any coefficient sits at a rail.
- power_order. From time 0 the bus holds cfg_wr 1, cfg_addr SCRATCH and a
  value V with cfg_req low, rst_cfg_n is high, rst_n is low for 72 clk_smp
  cycles, and rst_cfg_n is low for 4 clk_cfg cycles from a random edge 140
  to 200 clk_smp edges after rst_n fell. SCRATCH and CORR_CTRL must then
  read 0. The fault needs a power-up state with a request level, so the
  test acts only from the simulator's random start state.
- release_pulse. After a complete reset (rst_n low for 80 edges), rst_n is
  sampled low on one edge only, 8, then 1, then 2 edges before the edge R
  on which reset_done would rise. The first valid row gives the edge of
  reset_done. The pulses 1 and 2 edges ahead must give the same delay from
  the pulse to reset_done as the pulse 8 edges ahead, and no row captured
  after reset_done may leave with out_valid low. The estimators adapt and
  every lane's coefficients are read after each release, which holds
  clk_h and clk_q to the model's release edge.

The specification's L + 102 holds for a pulse that meets running logic,
and a scratch run measured 102 edges from such a one-edge pulse. For a
pulse inside the release the specification only bounds reset_done by the
102 edges of that pulse alone, which the test also checks. Both RTLs
restart only the release then, and give reset_done 37 edges after the
pulse. On the 2.2 RTL every one-edge pulse 1 to 20 edges ahead gave 37. On
the 2.0 RTL pulses 3 to 20 edges ahead gave 37 and pulses 1 and 2 ahead
gave 7. The bound of 102 was seen to fail once, in a scratch copy of the
bench with the bound set to 30.

Results
-------

Commits 71b09bf (model), 18ede12 to 00355d4 (bench and targets). The 2.2
copy came from eco/r2_2/r2_2.mk and the list targets from
eco/r2_2/bench.mk, both read with an extra ``-f`` because the Makefile did
not include them yet. Times are wall seconds of single runs in the
project's simulator.

The short tone scene adapts for 8,000 cycles with MU_A 0x03030B0B and MU_B
0x03030303, the long one for 40,000 cycles with MU_A 0x04040C0C and MU_B
0x04040404.

================= ============================================ =============================== ======
test              2.0 RTL, 2.2 model and bench                 2.2 RTL                         time
================= ============================================ =============================== ======
tone, short       13.6 dB before, 1.0 dB after, 9 at a rail    13.6 dB before, 18.9 dB after   1.1 s
tone, long        13.6 dB before, 0.0 dB after, 17 at a rail   13.6 dB before, 24.9 dB after   1.3 s
power_order       5 of 30 start states read SCRATCH = V        30 of 30 pass                   0.5 s
release_pulse     7 edges from pulses 1 and 2 ahead, 37 from   37 edges from every pulse       0.9 s
                  the pulse 8 ahead
================= ============================================ =============================== ======

The tone scene diverges on the 2.0 RTL within 5,000 cycles at either
setting (2.7 dB with 2 coefficients at a rail at the slower one, 1.7 dB
with 8 at the faster one), so the list uses the faster setting for 8,000
cycles. On the 2.2 RTL the faster setting gives 17.3, 20.0 and 25.1 dB
after 5,000, 10,000 and 20,000 cycles. The design's own assertion at the
release also fails on the 2.0 RTL in the release test (two assertion
failures in clk_rst).

The verdicts on the 2.0 RTL:

.. code-block:: text

   MISMATCH t=15455800 edge 17020: adapting on the tone at 0.15625 of the full rate leaves 1.0 dB against the ideal tone, 13.6 dB before
   MISMATCH t=15455800 edge 17020: 9 coefficients at a rail after adapting on the tone at 0.15625 of the full rate
   MISMATCH t=290800 edge 319: SCRATCH reads 0xbd167df7 after power-up with rst_cfg_n after rst_n, a write that cfg_req never asked for
   MISMATCH t=5506112 edge 6062: reset_done rose 7 edges after a one-edge rst_n pulse at the release end minus 1, 37 after one at the release end minus 8
   MISMATCH t=8495248 edge 9354: reset_done rose 7 edges after a one-edge rst_n pulse at the release end minus 2, 37 after one at the release end minus 8

Without a random start state the power_order test passes on both RTLs in
the project's simulator, which treats an unknown request level as low.

============================================ ========================================
target                                       result
============================================ ========================================
``make bench-2.2``                           12 of 12
``make bench-random-2.2``                    36 of 36
``make bench-faults-2.2``                    33 of 33 (both tone scenes,
                                             release_pulse, 30 power_order states)
``make bench-tone-bad-2.0``                  passed, tone verdicts above
``make bench-power-order-bad-2.0``           passed, 5 of 30 states
``make bench-release-pulse-bad-2.0``         passed, both release verdicts
signoff bench, panaca_dfe_2_2                17 of 17, rtl_simulation_s 24.5 s
============================================ ========================================

The sign-off bench ran as ``signoff run CONFIG --only design,bench`` with
a copy of the 2.2 top configuration under build/, since that
configuration had not joined the tree. The twelve runs took 24.5 s in the
signoff simulator, against 22.6 s for the 2.0 bench, within the 40 s
budget. The skew run now takes 1.3 s in the project's simulator, from 0.8
s.

Function sign-off
-----------------

``signoff run CONFIG -j 4 --only design,bench,coverage,mutants`` on
commit 9e8571f, with copies under build/ of the 2.2 configurations, which
had not joined the tree. Lock was not run, because the copies do not
stand where the locked limits expect them.

========================== ===================== =====================
check                      dfe_lane_2_2          panaca_dfe_2_2
========================== ===================== =====================
verdict                    SIGNOFF PARTIAL       SIGNOFF PARTIAL
design                     pass                  pass
bench                      17 of 17, 26.0 s      17 of 17, 33.2 s
coverage, lines            100% (318 of 318)     100% (592 of 592)
coverage, branches         100% (123 of 123)     99.6% (264 of 265)
mutants, all (bar 26)      29 of 30              28 of 30
mutants, control (bar 14)  18 of 20              20 of 20, 2 proved
survivors                  21, 92, 104           4, 27
========================== ===================== =====================

The bench times are rtl_simulation_s on a machine shared with other runs.
The branch not reached is the scan_mode arm of clk_rst, as in 2.0.

- Top 4 and 27 drop the reset of lane 7's read_ready and read_pending in
  coef_log, and lane 21 and 92 hold row_valid (as it loads prior_valid)
  and term_valid at 1 in lms_est. These are the survivors of the 2.0 and
  1.2 sign-offs under other numbers, and the record mutants-2 argues why no
  port shows them.
- Lane 104 holds read_waited of coef_log at 0, so a log read waits for
  every pending snapshot word instead of at most one. The log run caught
  the same change at 1.0 ns in the record mutants-2 (lane 98), and a copy
  of coef_log with read_waited tied to 0 passed the log run at 0.908 ns,
  its longest logging read at the bound of 9 clk_cfg edges. The log run
  now adds 24 logging reads of lane 3, each after 0 to 11 more clk_smp
  cycles, so that reads meet the snapshot writes at every phase. With the
  tied copy 6 of them fail, for example::

     MISMATCH t=32126300 edge 35380: cfg_ack of a log low-half access to 0x8e04 after 10 clk_cfg edges, bound 9

  and the 2.2 RTL passes (log run end 45.8 us, watchdog 59.4 us). The lane
  function sign-off has not been run again with this run, so 104 stays
  listed until it has.

Mutants drawn in the repaired lines were caught (mutants.csv, paths
shortened)::

   105,control,caught,test=workload,"rtl/top/clk_rst.sv:166: u_clk_rst.releasing inverted in '!releasing', in the logic of u_clk_rst.stop_req"
   111,control,caught,test=workload,"rtl/top/clk_rst.sv:198: 'releasing && rel_count == REL_END' stuck at 1, in the logic of u_clk_rst.reset_done"

