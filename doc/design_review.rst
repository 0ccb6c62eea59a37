Panaca-DFE design review
========================

The architecture of Panaca-DFE was reviewed before the RTL, first by readers
who had only the requirements and the plan. They worked concrete cases
through the plan, cycle by cycle for the register port, the resets and the
estimators, and recomputed its clock, IR and wire budgets. Only faults that
could be shown with a failing case were kept. That review gave R1 to R9, and
a second review of the plan gave S1 to S4. A1 is the review of the one
architecture change made since, the return of the output samples to the
lanes. Every fault found has a fix in the design.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one snapshot every 2 clk_q cycles, log writes filled every cycle
       of the single-port log SRAM and had priority, so a log read never got
       the port, cfg_ack never rose and only rst_n could recover.
     - high
     - Log writes take at most half of the clk_q cycles. A read that has
       waited one cycle takes the port and the displaced word waits in a
       one-word buffer, which bounds the wait at one cycle.
     - Logging at the smallest decimation with back-to-back log reads, and a
       check of the cfg_req to cfg_ack bound (test pending).
   * - R2
     - With every estimator frozen, the clk_h gate was closed, so a write of
       unity gain to GAIN_I got no edge and was lost. Gated flops whose
       function reset to off also missed rst_h and rst_q and left reset
       unknown.
     - high
     - Each clock gate also opens while its domain reset is asserted and
       while a register access to its branch is pending.
     - Freeze all, write and read back every coefficient, compare the output
       with the model, and a four-state reset with every gated branch off
       (test pending).
   * - R3
     - At 7 taps, rows next to a one-row adc_valid gap and the first row
       after reset left valid although computed from undefined neighbor
       rows, about 75 LSB wrong at a skew coefficient of 0.02.
     - high
     - Invalid rows are zeroed at capture, out_valid of row n needs rows n-1
       to n+1 valid, and the estimators and the correlation engine skip
       everything else.
     - Single-row and multi-row gaps, and the first rows after reset from a
       random start state (test pending).
   * - R4
     - clk_smp insertion at lane flops came to 612 ps at SS (642 ps with the
       late derate) against 600 ps, because a delay stage matched to the
       divider was spent on clk_smp as well.
     - high
     - No matched delay on clk_smp. The top reaches the farthest lane pin in
       300 ps at SS and each lane builds its clk_h and clk_q trees about 50 ps
       shorter than its clk_smp tree.
     - Clock report of the flat timing at SS and FF (run pending).
   * - R5
     - The two halves of an accumulator are read 15 to 20 clk_q cycles apart.
       An engine update between them that carried into the high half gave an
       error of 2^32.
     - medium
     - A low-half read copies all 64 bits into a holding register, which the
       high-half read returns.
     - Accumulator reads during a running engine with values set up to carry
       (test pending).
   * - R6
     - The datapath left reset before the lane registers and estimators, a
       write finished just before rst_n was acknowledged after it and then
       cleared, and a divider stopped with clk_h high gave clk_q a short
       cycle.
     - medium
     - One reset_done, raised after the slowest leaf of every reset tree,
       gates the ADC bus and cfg_ack. A request outstanding at rst_n is
       withdrawn and repeated after reset_done. The divider stops only with
       both clocks low.
     - rst_n in each cycle of a register transfer, an access in the first
       cycle after reset, and the clock-phase simulation after every reset
       (test pending).
   * - R7
     - An asynchronous rst_n needed a max-delay and a hold false path outside
       the clk_cfg bridge, which the requirements do not allow.
     - medium
     - rst_n and rst_cfg_n are synchronous to clk_smp and clk_cfg and timed
       as ordinary inputs.
     - Early sign-off at both levels, with no exception outside the bridge
       and no unconstrained endpoint (run pending).
   * - R8
     - One source point per bump gave about 2.4% IR drop at the top against
       a 2.0% share.
     - medium
     - Several source points on the M9 straps under each bump, and the 3%
       split as 0.5% in the lane and 2.5% at the top.
     - Sign-off IR check at both levels (run pending).
   * - R9
     - With the exchange registers in their source columns the top-to-lane
       hop reached about 210 um at 7 taps and 270 um at 11, not the 150 um
       budgeted. Counted from the lane input pin to
       the first product that uses the new coefficient, the LMS loop took 24
       cycles and left no spare stage.
     - low
     - The hops are budgeted at their real length with repeaters, and each
       exchange register is placed between its source and its consumers.
       The loop is counted from the edge that loads the lane input
       register to the edge that loads the coefficient register (22), and
       the RTL asserts that count.
     - Placed timing of the exchange hops at SS (run pending), and the loop
       assertion in every bench run (test pending).
   * - S1
     - The skew estimators compared each lane with uncorrected neighbor
       samples, so every lane converged against neighbors that were still
       skewed, and the lanes settled at different sampling times.
     - high
     - The out_stage results return to the lanes (nb_valid, nb_data), the
       skew estimators use corrected neighbors, and lane 0 holds its skew
       and serves as the reference.
     - Sub-ADC skews on every lane, checking that all lanes settle on lane
       0's sampling time (test pending).
   * - S2
     - rst_cfg_n during a write reset the bridge's address and data
       registers while the clk_q half could still sample them, so a mix of
       old and cleared bits could be written to an unrelated register.
     - high
     - The payload registers have no reset, and after rst_cfg_n the clk_cfg
       half waits until it has seen the clk_q half idle before it accepts a
       request.
     - rst_cfg_n in each cycle of a write, checking that no other register
       changes (test pending).
   * - S3
     - A write that completed in clk_q as rst_n fell was cleared by the
       register reset, but its acknowledge still reached cfg_ack, so software
       took the lost write for a completed one.
     - medium
     - Registers are reset only after a drain, in which an acknowledge raised
       before reset_done fell reaches cfg_ack. A request not acknowledged by
       then is withdrawn and repeated after reset_done, so an acknowledge
       after the drain always belongs to an access made after the reset.
     - rst_n in each cycle of a write, checking every acknowledged write
       against its read-back after reset (test pending).
   * - S4
     - A register read took the engine's slot and the engine skipped that
       address, so the accumulators lost an update for each read.
     - medium
     - The engine holds its address for the cycle and continues the sweep
       after it.
     - Accumulator reads during a running engine, compared with the model's
       sums (test pending).
   * - A1
     - Review of the return path (nb_valid, nb_data) for loop length, hop
       timing, pins and reset. No fault was found.
     - none
     - No change. See the notes below.
     - Loop assertion in every bench run (test pending), placed timing of
       the return hop at SS (run pending).

Return path
-----------

We checked the added path against the limits that bind the rest of the
lane and the exchange.

- Loop length. Lanes 1 to 6 count 22 cycles. Lane 7 uses its own row and
  lane 6's one row older, and lane 0 uses lane 7's one row older, which
  gives 23 for those terms. Both are within the 24 allowed. Counted from the
  lane input pin to the first product, as in R9, lanes 0 and 7 would take
  25, so the count holds only with the specification's definition.
- Hop timing. out_stage sits in the spine segment of its column, and every
  lane's two neighbors lie in its own column or the next one. The hop to the
  lane pins is at most about 115 um (one 70 um column pitch and the 45 um
  spine), against 210 um for the exchange at 7 taps. It has one clk_smp
  period into both clk_smp and clk_h registers, so the arrival difference of
  the two clocks enters it as on any other crossing.
- Pins. The 57 added pins bring a lane from 317 to 374 at 7 taps. A 60 um
  edge has about 1,660 M3 and 1,250 M5 tracks, so the pins fit with a wide
  margin.
- Reset. nb_data has no reset and is used only with nb_valid, which comes
  from the reset out_valid register.

Status
------

No test or run has been made for any row yet. The bench and its runs, the
flow and sign-off are still to come, and each row is marked pending until
the run that covers it has passed.
