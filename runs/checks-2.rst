Project checks, run 2
=====================

We ran the clock phase, four-state reset and scan shift simulations again
with their failing cases (``make -k phase xprop scan phase-bad xprop-bad
scan-bad``). The RTL is that of commit 02f9f5c, the last one that touched
rtl/. Both levels are routed now, so every netlist run and every scan run
took the final layouts (5_final) of dfe_lane and panaca_dfe. Since run 1 the
divided clocks became clock-gated pulses of clk_smp, the expected high time
of clk_h and clk_q in the phase check became 0.5 clk_smp cycles, and the
specification raised the minimum rst_n length to 72 clk_smp cycles.

Results
-------

=============== =============================== ===================== ======================== ========================
check           view                            start state           run 1                    run 2
=============== =============================== ===================== ======================== ========================
phase           RTL                             unknown               fail, duty only          pass
phase           RTL                             random, seeds 1 to 3  fail, duty only          pass
phase           final netlists                  random, seeds 1 to 3  fail, duty only          pass
phase-bad       RTL, clk_q root 1 cycle late    unknown               fails on the fault       fails on the fault
xprop           RTL                             unknown               pass                     pass
xprop           final netlists                  unknown               fail, cfg_ack unknown    pass
xprop-bad       RTL, lane 2 estimator gate      unknown               fails on the fault       fails on the fault
                held shut in reset
scan            lane 5_final                    \-                    pass                     pass
scan            top 5_final with lane 5_final   \-                    fail, no top segment     pass
scan-bad        lane 5_final, one scan enable   \-                    fails on the fault       fails on the fault
                tied low
=============== =============================== ===================== ======================== ========================

Run 1 took the synthesized netlists for the netlist runs and the placed
databases (2_place) for scan. Each phase run covered 83 resets and 100 to 104 releases, with 8,260 to
8,450 clk_h and 4,130 to 4,225 clk_q rising edges checked at the divider
buffers, the clock roots and the clock pins of lanes 0 and 7. Each
four-state run made 30,689 edge checks and 202 register accesses. The lane
has four chains of 642 and 643 stages with 2,570 scan flops, and the top has
sixteen chains of 1,415 and 1,416 stages, each with 130 or 131 top flops
and 2 to 8 lockup latches.

::

  phase clock roots: 103 releases, 8324 clk_h and 4162 clk_q rising edges checked, 0 errors
  xprop: 30689 edge checks, 202 register accesses, 0 errors
  panaca_dfe: 2091 scan flops, 2091 on chains

Design assertions in the phase runs
-----------------------------------

Before the fix, the three RTL runs from a random state printed PHASE PASS
but ended with a failing exit status. At 0.5 ns the simulator reported the
design's assertions clocks_rise_at_release (clk_rst.sv, line 216),
a_loop_bound (lms_est.sv, line 236) and a_coef_follows (lms_est.sv,
line 244) in every lane. Each holds only once reset has acted, and a random
start state breaks it on the first edge.

The phase testbench now turns the design's assertions off at time 0 and on
again 200 clk_smp cycles after the power-up pulse ends, as the sign-off
bench does. The call is scoped to the design instance. In one trial run we
forced q_enable high for 3 ns at 150 ns and again at 754 ns. The first went
unreported and the second fired clocks_in_phase, so the assertions are
active for the 83 resets that follow. The four-state and
scan runs start from an unknown state or run on netlists, which carry no
assertions, so they needed no change.

Unknown cfg_ack in the four-state netlist run
---------------------------------------------

::

  FAIL xprop at 54.550 ns: cfg_ack is unknown
  xprop: 488676 edge checks, 0 register accesses, 82536 errors (cfg_ack 81431, no cfg_ack 202,
         no release 2, out_valid 716, unknown read 148, wrong read 37)

The four-state testbench still held rst_n low for 8 cycles at power-up and
in traffic, the minimum of the first plan. A pulse that short never fills
the sequencer's drain shift register, which has no reset, so reset_done
stays unknown. The clk_cfg half of the bridge takes it through its
synchronizer, and its handshake state and cfg_ack follow. The registers
read at the clk_cfg edges of the power-up were:

========= ========== ========== ========== ========= =======
time (ns) rst_cfg_n  reset_done done_seen  state     cfg_ack
========= ========== ========== ========== ========= =======
23.3      1          x          0          000       0
28.3      1          x          x          000       0
48.3      1          x          x          00x       0
53.3      1          x          x          xxx       x
========= ========== ========== ========== ========= =======

This is the testbench, not the design. The specification's minimum of 72
cycles exists for this loop, and the final netlist passes from 71 cycles on.
The testbench now uses 72 cycles for the power-up pulse and for the pulse
in traffic.

==================== =========== ==============
power-up rst_n       RTL         final netlists
==================== =========== ==============
8 cycles (old)       pass        fail
70 cycles            not run     fail
71 cycles            not run     pass
72 cycles (minimum)  pass        pass
==================== =========== ==============

The netlists are current. The lane's synthesis inputs match the lane RTL.
The top RTL has changed since its synthesis only in the disable conditions
of two assertions in clk_rst, and a fresh synthesis of the current top RTL
gave a netlist identical byte for byte to the one that the top layout used.

Other changes
-------------

- A failing run now prints the simulator's exit status beside the verdict,
  so a run that ends on an assertion no longer shows only PHASE PASS.
- The scan pass at the top follows the top layout's own chain stitching,
  not a change to the check.

Not checked
-----------

- The four-state runs start from an unknown state only, not from a random
  one. Power-up pulses below the minimum were tried only at the lengths in
  the table above.
- The design's assertions are off for the first 200 clk_smp cycles after
  the power-up pulse, and the netlist runs carry none.
- Every run is a zero-delay simulation without the cells' timing.
- The failing cases of the phase and four-state checks run on RTL only.
