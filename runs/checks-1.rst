Project checks, run 1
=====================

The first runs of the clock phase, four-state reset and scan shift
simulations (``make phase``, ``xprop``, ``scan`` and their ``-bad`` cases).
The RTL is that of commit 7b6c0b6, with the lane RTL taken from the working
tree because it was not committed yet. No level has a final layout, so the
phase and four-state runs on netlists took the synthesized netlists of both
levels, and the scan runs took the placed databases (2_place) of both levels.

Results
-------

=============== ============================== ======================= ================================
check           view                           start state             result
=============== ============================== ======================= ================================
phase           RTL                            unknown                 fail, duty only
phase           RTL                            random, seeds 1 to 3    fail, duty only
phase           synthesized netlists           random, seeds 1 to 3    fail, duty only
phase-bad       RTL, clk_q root 1 cycle late   unknown                 fails on the fault, as required
xprop           RTL                            unknown                 pass
xprop           synthesized netlists           unknown                 fail, sequencer stays unknown
xprop-bad       RTL, lane 2 estimator gate     unknown                 fails on the fault, as required
                held shut in reset
scan            lane 2_place                   \-                      pass, 4 chains of 571 and 572
scan            top 2_place with lane 2_place  \-                      fail, no top segment
scan-bad        lane with one scan enable      \-                      fails on the fault, as required
                tied low
=============== ============================== ======================= ================================

Each phase run covers 83 resets: rst_n pulses of 1, 8 to 11, 40, 64, 67, 70,
90 and 300 cycles at each of the four divider phases, second pulses in the
drain, hold and release of a first one, and random pulses, all with samples
and register accesses running.

Duty of the divided clocks
--------------------------

::

  phase clock roots: 83 releases, 6920 clk_h and 3460 clk_q rising edges checked, 10380 errors (duty 10380)

clk_rst now makes clk_h and clk_q as pulses of clk_smp through two clock
gates, so each is high for 0.5 ns. The specification's divider drives each
root from a register, which gives a 50% duty. Every other rule holds: with
the testbench's H_HIGH and Q_HIGH set to 0.5 all RTL and netlist runs pass,
and with the registered divider of commit cc63b4c every run passes as the
testbench stands. Either the specification takes the gated waveform, and
H_HIGH and Q_HIGH change with it, or the divider goes back to registers.

Four-state netlist
------------------

::

  xprop: 488676 edge checks, 0 register accesses, 82536 errors (cfg_ack 81431, no cfg_ack 202,
         no release 2, out_valid 716, unknown read 148, wrong read 37)

From an unknown start with rst_n low for the minimum 8 cycles, reset_done
never becomes known in the netlist. drain_history has no reset, so drain_end
stays unknown for 64 cycles. releasing, stop_req and rel_count follow it, and
reset_done carries the unknown back into the drain history, so the loop
never clears. The RTL run passes only because an ``if`` on an unknown
condition takes the else branch. The netlist run passes when the power-up
pulse lasts 72 clk_smp cycles or more (70 fails).

==================== =========== =========
power-up rst_n       RTL         netlist
==================== =========== =========
8 cycles (minimum)   pass        fail
70 cycles            not run     fail
72 cycles            not run     pass
100 and 300 cycles   not run     pass
==================== =========== =========

Either the specification gives a longer power-up reset, or every register of
that loop clears under a pulse of the minimum length.

Scan at the top
---------------

::

  FAIL scan: panaca_dfe: 2091 registers without scan, such as \u_adc_capture.row_data[0]$_DFF_P_
  FAIL scan: chain 0 has no segment of panaca_dfe flops

The top layout does not swap or stitch its own flops yet. Each top chain is
only the two lane chains (1143 stages). A shift through those chains alone,
with scan_mode at 1 and the functional clocks running, passed in the
simulator, so the clock muxes and the lane chains work at the top.

Not checked
-----------

- Final netlists, because no level has been routed.
- The design's own assertions, which are off in these runs. Several of them
  (a_coef_follows and a_loop_bound in lms_est, lane_ack_only_when_waiting in
  reg_hub) fire before the first reset from an unknown or random start,
  because their disable condition is a reset that is not asserted yet.
