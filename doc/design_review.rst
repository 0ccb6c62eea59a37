Panaca-DFE design review
========================

The architecture of Panaca-DFE was reviewed before the RTL, first by readers
who had only the requirements and the plan. They worked concrete cases
through the plan, cycle by cycle for the register port, the resets and the
estimators, and recomputed its clock, IR and wire budgets. Only faults that
could be shown with a failing case were kept. That review gave R1 to R9, and
a second review of the plan gave S1 to S4. A1 to A3 review the architecture
changes made since: the return of the output samples to the lanes, divided
clocks from clock gates, and a longer rst_n. Every fault found has a fix in
the design.

The last column names the bench tests (``+test=NAME`` of the top-level
testbench), the project's checks (make targets) and the records under runs/
that cover each row, with the result of the last recorded run. A row whose
run has not passed says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With one snapshot every 2 clk_q cycles, log writes filled every cycle
       of the single-port log SRAM and had priority, so a log read never got
       the port, cfg_ack never rose and only rst_n could recover.
     - high
     - Log writes take at most half of the clk_q cycles. A read that has
       waited one cycle takes the port, and the displaced word waits in its
       snapshot word register, which bounds the wait at one cycle.
     - Test log: smallest decimation in every lane with back-to-back
       log-window reads. Passes on the RTL, longest log-window access
       10 clk_cfg cycles against the bench's 14.
   * - R2
     - With every estimator frozen, the clk_h gate was closed, so a write of
       unity gain to GAIN_I got no edge and was lost. Gated flops whose
       function reset to off also missed rst_h and rst_q and left reset
       unknown.
     - high
     - Each clock gate also opens while its domain reset is asserted and
       while a register access to its branch is pending.
     - Test overwrite (freeze all, write, read back, output against the
       model) passes on the RTL. Check xprop passes on the RTL and xprop-bad
       fails on a gate held shut, as required (checks-1).
   * - R3
     - At 7 taps, rows next to a one-row adc_valid gap and the first row
       after reset left valid although computed from undefined neighbor
       rows, about 75 LSB wrong at a skew coefficient of 0.02.
     - high
     - Invalid rows are zeroed at capture, out_valid of row n needs rows n-1
       to n+1 valid, and the estimators and the correlation engine skip
       everything else.
     - Test gaps (single and multi-row gaps, first rows after reset) passes
       on the RTL. From a random start state it runs only in the netlist
       runs, which fail (A2).
   * - R4
     - clk_smp insertion at lane flops came to 612 ps at SS (642 ps with the
       late derate) against 600 ps, because a delay stage matched to the
       divider was spent on clk_smp as well.
     - high
     - No matched delay on clk_smp. The top reaches the farthest lane pin in
       300 ps at SS and each lane builds its clk_h and clk_q trees about 50 ps
       shorter than its clk_smp tree.
     - Checks timing-clocks and timing-ratio on the routed levels, not run.
       From the trees alone the estimate is about 506 ps for clk_smp and
       525 ps for the divided clocks at SS (top-route-1, lane-route-1).
   * - R5
     - The two halves of an accumulator are read 15 to 20 clk_q cycles apart.
       An engine update between them that carried into the high half gave an
       error of 2^32.
     - medium
     - A low-half read keeps bits [63:32] in a holding register, which the
       high-half read returns.
     - Test corr (both halves read while the sweep runs, IQ and QI sums
       crossing zero) passes on the RTL.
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
     - Tests reset_smp (rst_n in every phase of a transfer, an access in the
       first cycle after it) and reset_both pass on the RTL. Check phase
       failed on duty alone in checks-1 and has not run since (A2).
   * - R7
     - An asynchronous rst_n needed a max-delay and a hold false path outside
       the clk_cfg bridge, which the requirements do not allow.
     - medium
     - rst_n and rst_cfg_n are synchronous to clk_smp and clk_cfg and timed
       as ordinary inputs.
     - Early sign-off on the placed lane passes constrained and exceptions
       (lane-place-1). The top's early run is in CI and has no record.
   * - R8
     - One source point per bump gave about 2.4% IR drop at the top against
       a 2.0% share.
     - medium
     - Several source points on the M9 straps under each bump, and the 3%
       split as 0.5% in the lane and 2.5% at the top.
     - Lane sign-off ir passes at 0.41% (VSS) and 0.38% (VDD), an estimate on
       the SRAM's assumed power (lane-signoff-1). Top sign-off not run.
   * - R9
     - With the exchange registers in their source columns the top-to-lane
       hop reached about 210 um at 7 taps and 270 um at 11, not the 150 um
       budgeted. Counted from the lane input pin to
       the first product that uses the new coefficient, the LMS loop took 24
       cycles and left no spare stage.
     - low
     - The hops are budgeted at their real length with repeaters, and each
       exchange register is placed halfway between the farthest lane pins
       that it joins. The loop is counted from the edge that loads the lane
       input register to the edge that loads the coefficient register (22),
       and the RTL asserts that count.
     - The placed exchange hops met with 570 ps or more at 7 taps
       (top-place-2). Check
       timing-flat on the routed levels not run. Every bench test reports
       the loop at 22 or 23 cycles against 24.
   * - S1
     - The skew estimators compared each lane with uncorrected neighbor
       samples, so every lane converged against neighbors that were still
       skewed, and the lanes settled at different sampling times.
     - high
     - The out_stage results return to the lanes (nb_valid, nb_data), the
       skew estimators use corrected neighbors, and lane 0 holds its skew
       and serves as the reference.
     - Test skew passes on the RTL. The run ``make bench-skew`` (60,000
       cycles, RTL) takes the spread of sampling times from 0.12 to 0.012
       sample periods against its limit of 0.02.
   * - S2
     - rst_cfg_n during a write reset the bridge's address and data
       registers while the clk_q half could still sample them, so a mix of
       old and cleared bits could be written to an unrelated register.
     - high
     - The payload registers have no reset, and after rst_cfg_n the clk_cfg
       half waits until it has seen the clk_q half idle before it accepts a
       request.
     - Test reset_cfg (rst_cfg_n in every cycle of a transfer, an access in
       the first cycle after it) passes on the RTL.
   * - S3
     - A write that completed in clk_q as rst_n fell was cleared by the
       register reset, but its acknowledge still reached cfg_ack, so software
       took the lost write for a completed one.
     - medium
     - Registers are reset only after a drain, in which an acknowledge raised
       before reset_done fell reaches cfg_ack. A request not acknowledged by
       then is withdrawn and repeated after reset_done, so an acknowledge
       after the drain always belongs to an access made after the reset.
     - Test reset_smp checks every acknowledged write against its read-back
       and passes on the RTL.
   * - S4
     - A register read took the engine's slot and the engine skipped that
       address, so the accumulators lost an update for each read.
     - medium
     - The engine holds its address for the cycle and continues the sweep
       after it.
     - Test corr (back-to-back reads during a sweep, sums against the
       model) passes on the RTL.
   * - A1
     - Review of the return path (nb_valid, nb_data) for loop length, hop
       timing, pins and reset. No fault was found.
     - none
     - No change. See the notes below.
     - The first lane placement missed the nb_data paths into the estimator
       capture by 55.7 ps (lane-place-1). With the terms captured raw they
       met (lane-place-2), and the top's return hop had 288 ps
       (top-place-2).
   * - A2
     - With clk_h and clk_q driven from divider registers, a zero-delay
       simulation of a netlist lets the clk_h and clk_q registers see the
       new values of clk_smp registers on a shared edge. Found in the top
       RTL's own checks.
     - medium
     - The divided clocks are clk_smp pulses through two clock gates, so
       every clock derives from clk_smp through gates alone.
     - Check phase on the RTL and the netlists, and the bench's netlist
       runs. The phase check of checks-1 failed on duty alone, and it has
       not been run since it was changed to the gated waveform. The netlist
       runs stop on a power-up assertion before any reset (lane-signoff-1)
       and stand in the pending list.
   * - A3
     - After a power-up rst_n of 8 clk_smp cycles, the drain timer of the
       reset sequencer stays unknown in a four-state netlist run, so
       reset_done never becomes known.
     - medium
     - The minimum length of rst_n goes from 8 to 72 clk_smp cycles.
     - Check xprop-netlist fails at 8 and 70 cycles and passes at 72, 100
       and 300 (checks-1). The bench powers up with 72 cycles or more.
   * - C1
     - Flat hold at the lane boundary. The lane's constraints timed its
       three clock pins as aligned, while the top brings clk_h and clk_q to
       the lane pins 62 to 70 ps after clk_smp at SS (the divider's gate,
       buffer and multiplexer) and the lane's divided trees were only 42 to
       45 ps shorter. Flat hold missed by 22.0 ps at FF on 573 clk_smp
       into clk_h and clk_q paths inside the lanes (flat-route-1), which the
       lane's own repair and sign-off never saw.
     - high
     - The lane's constraints give clk_h and clk_q the top's lag at the
       pins as source latency for the corner being timed, and its range
       over lanes and routes, with the top's derates, as uncertainty on
       every crossing of the three clocks, in func and shift. The lane
       builds all three trees to one arrival, so its divided trees are
       shorter by the lag, made of clk_smp root buffers that track the
       divider's cells over corners (specification, Clock distribution).
       The plan's clock structure is unchanged.
     - ``make timing-flat timing-clocks timing-ratio timing-lag``: flat
       hold +11.3 ps at FF and +34.3 ps at SS in both modes, clk_smp into
       the divided clocks +45 ps at FF, every lag inside the constraints
       (flat-route-5). ``make timing-lag-bad`` fails on a lag outside them.
   * - C2
     - Top setup figure hidden by latch borrowing. Every top sign-off read
       0.0 ps of setup, because a lockup latch after a lane's scan chain
       borrows on a scan path in func, so the top's worst register and SRAM
       path was never reported.
     - low
     - ``make timing-endpoints`` reports the worst setup over flop and SRAM
       endpoints without borrowing, per mode and corner, and lists each
       latch that borrows with its borrowed time.
     - setup-endpoints-1: one latch (scan_lockup_lane_6) borrows 13.0 ps at
       SS in func, and the top's flops and SRAMs keep +67.5 ps.
       ``make timing-endpoints-bad`` fails on a tightened clock.
   * - C3
     - Bench bound of table plus one. The bench counted every response one
       clk_cfg edge above the table and allowed the figure plus one, so a
       log read that waited an extra clk_q cycle passed (mutants lane 98,
       top 94 and 106). The table's reset rows gave only late totals for the
       longest access, and its log row the bound of a read that waits.
     - medium
     - The bench counts clk_cfg periods from the edge that takes the request
       and holds each class to its figure. The table splits frozen (9) and
       logging (10) log reads and gives, after each reset, the edge that
       takes the request (14, 4, 11) with the late figures beside. The log
       run uses a 4.95 ns clk_cfg so that its phase slides.
     - ``make bench-bound-bad`` fails the log run at 10 edges against 9, as
       required. All eleven runs pass, and the log run now catches mutants
       lane 98 and top 94 and 106 (mutants-2).
   * - C4
     - A clear cut by rst_n was unspecified. The clear goes on through the
       drain and stops with the clocks, so the accumulators are left partly
       zeroed, while the notes said only that the SRAMs keep their contents.
     - low
     - The interface notes state the outcome: addresses not reached keep
       their values, CORR_CTRL reads 0, and software writes the clear again.
     - Test corr: rst_n 160 cycles into a clear, accumulators on both sides
       of its stop against the model. Passes on the RTL.
   * - C5
     - Reads of values that the design updates itself were unspecified on
       the edge of the update: COEF_j against an estimator update, CORR_CTRL
       and CORR_SWEEPS against the engine.
     - low
     - The interface notes state that each read takes the value held before
       the clk_q edge that samples it, and that an update on that edge shows
       in a later read.
     - Tests workload, registers and overwrite (reads of adapting
       coefficients), corr (CORR_SWEEPS and CORR_CTRL during sweeps and
       clears), all against the model. Pass on the RTL.

Release 1.1 review
------------------

The plan of release 1.1 (the saturation monitor and spare cells, made as a
functional ECO on the routed 1.0 lane) was read against the requirements
and the 1.0 project before any 1.1 work. E1 to E5 are its findings. F1 to
F4 are findings of a review of the 1.0 release record that the 1.1 work
also closes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Spare scan flops with D, SI, SE and CLK tied sit on no chain, so the
       scan shift check fails them. Plain flops as spares fail the
       structure and floorplan checks instead.
     - high
     - Spare flops have only D tied. They are stitched into the nearest
       chain like any other scan flop, with SE on scan_en and the clock on
       a nearby clk_smp leaf.
     - ``make scan-1.1`` shifts through all four lane chains (2,710 flops
       on chains, 34 spare flops among them) and the top's sixteen, and
       ``make scan-bad-1.1`` fails. Sign-off's structure check of the 1.1
       lane passes.
   * - E2
     - A clear made as one clk_smp pulse straight from the register bus
       gives reg_sel, reg_wr, reg_addr and reg_wdata clk_smp endpoints, a
       1 ns path from the spine through a top that 1.1 does not change.
     - high
     - sat_monitor registers the strobes and reg_wdata on clk_q, and a
       clk_smp edge detector makes one pulse. Reads use the existing read
       multiplexer.
     - ``make regbus-arcs-1.1`` compares the register-bus pin arcs of the
       1.0 and 1.1 lane views at SS, TT and FF: no pin gains a clock.
       reg_wdata[31:29], unread in 1.0, take the clk_q arcs of their bus.
       ``make regbus-arcs-bad-1.1`` fails on a clk_smp arc added to
       reg_wdata[5]. Flat timing of the 1.1 layouts passes.
   * - E3
     - Removing the scan_in multicycle from the lane constraints in place
       re-places the 1.0 lane and then the top, so neither ECO start is
       release 1.0 any more.
     - high
     - The 1.0 sources stay as they are. Every 1.1 change is a patch in
       eco/ that make applies to a copy, the 1.1 views have file names
       that no 1.0 stage reads, and each ECO start is a copy of a 1.0
       database checked against the release record.
     - ``make release-1.0-rebuilt`` checks both 1.0 DEFs against the
       release checksums, and ``make lane-eco-start-bad`` refuses a DEF
       with one character changed.
   * - E4
     - The project's checks read fixed 1.0 layout folders, so they would
       pass on the start and not on the ECO.
     - high
     - Every check has a 1.1 target that reads only the 1.1 folders, and
       its record names each database that it read with its checksum.
     - ``make check-1.1-layouts`` (27 steps). ``make xprop-1.1`` fails on
       the 1.0 lane, whose LANE_INFO reads revision 0.
   * - E5
     - SAT_COUNT at all ones needs 2^32 - 1 clipped rows, which no bench
       run reaches, so saturation is never simulated.
     - medium
     - A write loads SAT_COUNT from reg_wdata, so the bench preloads a
       value just below all ones.
     - Test monitor: the count preloaded below all ones and driven past
       it, and rows counted at all ones. A wrapping count fails that run.
   * - F1
     - The README and release notes named a tag v1.0, but the repository
       as kept holds only the branch main.
     - low
     - Releases are named by commit, and the README says how to check one
       out.
     - README and release notes.
   * - F2
     - No picture of the released lane was committed.
     - low
     - runs/ holds the 1.0 and 1.1 lane pictures, and the README shows the
       1.1 lane beside the top.
     - runs/lane-route-12.png, runs/lane-eco-1.png.
   * - F3
     - The README gave 64 minutes for ``make signoff`` without the command
       line that made it. With the Makefile's defaults then, a rerun took
       3 hours 13 minutes, about 70 of them in the phase step's timed runs
       one after another.
     - low
     - Run times are given with their command lines. The timed phase runs
       go side by side within a thread budget, and SIGNOFF_CORES defaults
       to 8.
     - Release run of 1.1 (phase-1.1 about 8 minutes).
   * - F4
     - The phase check watched one leaf per tree in lanes 0 and 7.
     - medium
     - The 1.1 phase check watches a leaf of clk_smp, clk_h, clk_q and both
       gated branches in all eight lanes, on RTL and on the final netlists
       with SS and FF layout delays.
     - ``make phase-1.1``, and ``make phase-bad-1.1`` with a late gated
       branch.

Release 1.2 review
------------------

The plan of release 1.2 (a count mask and revision 2, made as a metal-only
ECO on the routed 1.1 lane) was read against the requirements and the 1.1
project before any 1.2 work. G1 to G5 are its findings. H1 to H3 are
findings of a review of the 1.1 release that the 1.2 work also closes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A SAT_MASK write needs a clk_q strobe, but every one of the 34 spare
       flops hangs on a clk_smp leaf. Moving one to clk_q changes a sink
       under a kept clock tree, and decoding the bus pins into a clk_smp
       spare gives them clk_smp endpoints in a top closed against clk_q.
     - high
     - A mask write rides the SAT_FLAGS strobe, whose decode takes 0x008
       and 0x009. The clk_q register u_regs.coef_wr_index[0], loaded with
       the request's address bit 0 on the strobe's edge, tells the two
       apart at the clk_smp pulse. A write to 0x009 clears no flag.
     - ``make regbus-arcs-1.2`` compares the register-bus pin arcs of the
       1.0 and 1.2 lane views. The bench's mask cases write SAT_MASK and
       SAT_FLAGS alone, one after the other and against counted rows.
   * - G2
     - The 1.1 build applies every ``eco/*.patch``, so a 1.2 patch there would
       turn the 1.1 copy into 1.2 and the 1.1 lane DEF would no longer be
       the release.
     - high
     - The 1.2 patches sit in eco/r1_2/, which the 1.1 glob does not
       reach, and make applies them to a copy of the 1.1 tree. The 1.2 ECO
       has stage scripts and view names of its own, and the 1.1 lane DEF
       checksum is recorded beside 1.0's.
     - ``make release-1.1-rebuilt`` checks the rebuilt 1.1 lane DEF in the
       release run, and ``make lane-eco-1.2-start-bad`` refuses a changed
       start.
   * - G3
     - The 1.1 route step destroys the changed nets and runs the detailed
       router, which also moves neighbors and clock trunks on every layer
       (478 neighbors in lane-eco-1). M6, V5 and the clock wiring would
       move.
     - high
     - The fix is routed in a scratch session from the 1.1 DEF in which
       every other net is held as special wiring, on M1 to M5 only, and
       its wiring is spliced into a copy of the 1.1 DEF. The fix taps only
       nets without M6 or V5 wiring in 1.1.
     - Sign-off's frozen check of dfe_lane_1_2 with base_layers and layers
       M6 and V5, and ``make timing-clocks-1.2`` against the 1.1 clock
       figures.
   * - G4
     - A metal-only change has no resizing and no repair, and spare paths
       of x1 gates on a 10 um grid have no timing budget.
     - medium
     - The specification takes the 1.1 extracted slacks at every touched
       endpoint and net and budgets each spare path before the rewiring is
       fixed (the specification, section Release 1.2 ECO).
     - SS and FF timing of the 1.2 lane in its sign-off and flat, against
       the budget table.
   * - G5
     - A spare SDFHx1 has only QN, which is already the next flop's scan
       input, so rewiring its output cuts the chain.
     - medium
     - The mask logic takes a new load on the QN net, which stays on the
       chain, and D takes the complement of the next value, so reset to
       0xF is D low while rst_smp is asserted.
     - ``make scan-1.2`` shifts through the chains with the mask flops on
       them, and ``make xprop-1.2`` reads SAT_MASK 0xF after every reset.
   * - H1
     - The committed ratio report was built on the 1.0 layouts, and the
       1.1 report of the release run was not kept.
     - medium
     - Each release commits its ratio report, generated from its own
       layouts and naming its databases and run.
     - doc/ratio_report_1_1.rst and doc/ratio_report_1_2.rst, written by
       the ratio-report targets of each release.
   * - H2
     - The count_seen reset-value mutant survives, with an argument and no
       test or proof.
     - medium
     - A test that reaches the first clk_smp edges after rst_smp, or a
       proof at the ports that no request can.
     - ``make count-seen-proof`` and its failing case.
   * - H3
     - ``make check`` took 62 minutes at four sign-off cores in release-4,
       and each release adds a function sign-off.
     - low
     - CI's own time is recorded with each release and kept under 90
       minutes.
     - The release run record gives CI's time.

All eight rows are closed. Every test and run named in them passed in the
release run release-6 (commit b5f0e00), and the ratio reports of 1.1 and
1.2 are committed from their release runs. ``.ci/run`` from a fresh clone
of commit 95ea58f, which holds them all, took 2,650 s (44 minutes) at CI's
own settings (run release-6).
The clock-figure bound of G3's run (3.0 ps against 1.1) was chosen after
the 1.8 ps difference was measured, and the count_seen proof of H2 covers
the first two clk_smp edges after each release of rst_smp.

Release 2.0 review
------------------

The plan of release 2.0 (a 1.1 GHz speed grade of release 1.2) was read
against the requirements, the 2.0 limits and the release 1.2 project, and
its budgets and release steps were recomputed. K1 to K5 are its findings.
K1 was shown by running the 1.2 bench on the 1.2 RTL at other clk_smp
periods.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - The bench toggles clk_smp every period/2 at 1 ps resolution, while
       the scoreboard places edge t at period/2 + t x period. At 0.909 ns
       the two drift 1 ps per edge and 11 of the 12 runs fail. At 0.908 ns
       (exact half period) gaps ("rst_n missed clk_cfg cycles of the mask
       write") and reset_cfg ("420 timing hypotheses open") still fail,
       because their schedules were written for 1.0 ns.
     - high
     - clk_smp is timed at 0.908 ns. A 2.0 bench patch derives every run's
       timing from the clock periods and checks that the clk_smp edges are
       where the scoreboard places them, with no check dropped. The bench
       and its three patches are locked before RTL work starts.
     - The 2.0 bench patch (run bench-2-0): on the 1.2 RTL every run
       passes at 1.0, 0.95 and 0.908 ns in both simulators, and ``make
       bench-edge-bad-2.0`` stops at 0.909 ns on the edge check. The 2.0
       function sign-offs pass (mutants 29 of 30 and 28 of 30) and the 1.2
       ones pass unchanged. ``make check`` runs the 2.0 bench, at 1.0 ns
       too. The bench, the model and the 1.1, 1.2 and 2.0 bench patches
       are now locked, and the lock check of every configuration passes.
       Closed.
   * - K2
     - The plan let one stage into the LMS loop, but lanes 0 and 7 count
       23 cycles to the coefficient register and the product that uses it
       is registered one cycle later, so a stage would give 25 of the 24
       allowed.
     - high
     - No stage anywhere from the lane input register to the coefficient
       register and the first product that uses it. The lane closes by Vt,
       sizing, placement and restructuring within the cycle, and pipelining
       is open only outside the loop.
     - The trial fix plan (the specification, section Release 2.0)
       adds no stage in the loop, and release 2.0 has no RTL patch. On the
       2.0 layouts every bench run counts 22 or 23 cycles (run
       checks-2-0-2, lms-loop-2.0), and both sign-offs pass the bench.
       Closed.
   * - K3
     - Pairs two clk_smp periods apart lose 178.5 ps. In the 1.2 ratio
       report at SS, clk_q to clk_h into u_lms.acc had +156.5 to +168.0 ps
       in seven lanes, about -22.0 to -10.5 ps at 0.908 ns. The launch is the
       COEF write, whose edges the interface notes fix, and the endpoint
       cannot be deepened.
     - high
     - The trial reports every ordered pair of clk_smp, clk_h and clk_q
       with its own edge distance, and the write path is closed within its
       cycle (decode from clk_q registers, the write multiplexer last before
       the accumulator, Vt and size). The write edges stay as specified.
     - Runs lane-2-0-groute-1 and top-2-0-route-1 report every
       ordered pair at SS and FF: into u_lms.acc +104.1 ps from clk_q and
       +137.4 ps from clk_h at lane level, the COEF write +936.7 ps (SS)
       and +29.4 ps (FF). On the 2.0 layouts, timed flat, clk_q to clk_h
       into u_lms.acc keeps +142.0 to +154.8 ps at SS in every lane, and
       the 2.0 ratio report has no negative entry (run checks-2-0-2).
       Closed.
   * - K4
     - At 0.908 ns the output path has 908 - 500 - 27.2 = 380.8 ps inside
       the top, against 470 ps at 1.0 GHz. Its worst path in top-place-3
       (u_out_stage.out_data[25] to its north pin) had +86.6 ps, about
       -3 ps at 2.0, and the pins are frozen.
     - medium
     - A risk with its budget. The output registers may be duplicated near
       the north pins, with the spine copy kept for the exchange and the
       equivalence proof showing the copies equal.
     - Run top-2-0-route-1: the output path uses 326.4 of its 380.8 ps
       (+54.3 ps at out_data[26]) and the ADC capture 413.5 of 430.8 ps
       (+17.3 ps), with the 1.2 lane views. On the final top, sign-off's
       own report gives the output path +109.6 ps and the ADC capture
       +102.7 ps (run top-2-0-close-3), and flat timing +67.6 and
       +102.2 ps (run checks-2-0-2). No output copy was needed. Closed.
   * - K5
     - The lane read 0.42% of its 0.5% IR share at 9.41 mW in release 1.2,
       and the clock ratio alone takes it to about 0.46% before any SLVT or
       upsizing.
     - medium
     - The 3% per rail is shared for 2.0 as 0.8% in the lane and 2.2% at
       the top (1.13% read in 1.2). The requirement is unchanged.
     - Scratch sign-off runs on the routed trials (estimates on the
       SRAMs' typical views): lane 0.385% at 10.29 mW, top 0.95% at
       105.06 mW, 1.34% together. The 2.0 sign-offs read 0.387% in the
       lane (run lane-2-0-close-1) and 0.75% at the top with each lane at
       its own 10.31 mW (run top-2-0-close-3), 1.14% together. Closed.

All five rows are closed. The lane trial also showed a hold miss that no row
names: nb_data into the estimator capture at FF (-16.4 ps in a scratch
sign-off of the routed trial lane), which the review of the fix plan
below takes up as L1.

Review of the 2.0 fix plan
--------------------------

The fix plan of the specification (section Release 2.0) was read with the
records of the four trials, and the budgets it relies on were recomputed.
L1 to L4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The lane's nb_data hold fix rested on a least arrival of 30 ps from
       the top that nothing derived or checked. The top's registers clock
       29 to 93 ps ahead of the lane flops' mean at SS, and the plan's top
       fixes (SLVT on nb_data, an output-stage copy) would shorten the path
       further.
     - high
     - The least nb_data and nb_valid arrival at every lane pin, per corner
       and mode, is measured flat against that lane's mean clk_smp
       arrival, the lane constraints' -min is set from it less a margin,
       and the project's lag check fails where the 2.0 flat timing gives
       less. nb_data stays out of the top's Vt swap.
     - Run nb-arrival-1 measured the figure on the 1.2 layouts (least
       40.7 ps at FF, 52.9 at TT, 72.4 at SS, all in lane 4). Both lane
       constraints now take 20, 28 and 40 ps. On the 2.0 layouts the lag
       check reads at least 41.4 ps at FF, 55.0 at TT and 76.1 at SS
       (lane 4, both modes), its failing case fails on its one line, and
       flat hold is at least +11.1 ps at FF and +34.0 ps at SS in both
       modes over every endpoint, the u_lms.cap_* registers included (run
       checks-2-0-2). Closed.
   * - L2
     - Setup repair with a 30 ps margin reaches only the ADC capture, so
       the exchange hop, nb_data and the divider fanout would keep LVT.
     - medium
     - The top swaps named cells (the exchange repeater chains and the
       divider fanout) in a scripted step with its reason, and reports the
       SLVT share per class. nb_data stays out.
     - A scripted step gives SLVT to the exchange chains (3,177 of 3,177
       cells) and the divider fanout (56 of 62), and none of the 1,579
       nb_data and nb_valid cells is SLVT, which ``make top-vt-check-2.0``
       checks with its failing case. The top holds 18.0% SLVT (runs
       top-2-0-close-1 to top-2-0-close-3). Closed.
   * - L3
     - A Vt swap that gains 15 ps at SS removes about 6 ps of FF delay
       from the same path, so its net gain for the nb_data hold window at
       FF is 0 to 2 ps, not 6.
     - medium
     - No Vt credit is counted for the window. The least-arrival budget of
       L1 covers the whole miss and the 4 to 6 ps by which hold inside a
       block reads worse in flat timing.
     - As L1: the lane counts no Vt credit, and keeps FF hold +5.8 ps
       alone and +11.1 ps or more flat. Closed.
   * - L4
     - The 1.2 ratio report has lane 7 at +156.5 ps into u_lms.acc, so the
       range scaled to 0.908 ns is -22.0 to -10.5 ps, not the one quoted.
     - low
     - The figure is corrected here and in K3.
     - No run; the 2.0 lane reads +104.1 ps (run lane-2-0-groute-1).
       Closed.

Review of the 2.1 plan
----------------------

The 2.1 plan of the specification (section Release 2.1, the 2.0 top in a
smaller outline) was read with the 2.0 records, and its cases were worked
through at the figures of the 2.0 top. N1 to N4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - N1
     - The engine's snapshot crossing (stage_data on clk_smp into
       u_corr_engine.s_i and s_q on clk_q) is almost all unshared clock
       path, about 520 and 560 ps at SS, because the clocks split at the
       divider. With 5% derates the hold check keeps about 94 ps that no
       alignment removes, and advancing clk_q far enough to remove the
       1,344 hold cells of 2.0 would put the shift-mode crossing
       difference near -154 ps, past the 100 ps limit. A blanket hold-cell
       target was therefore not reachable.
     - medium
     - No blanket target. Each class of hold cells is held to a floor
       derived from its unshared clock path, the derates and the hold
       uncertainty, and only the nominal lag is taken out at the clock
       (the engine's gated clk_q tree is built to the stage_data
       registers' latency), with the shift-mode crossing difference kept
       within 100 ps.
     - ``make top-hold-classes-2.1`` reports every class against its floor
       (run top-2-1-close-1): the snapshot fell from 1,344 to 449 cells, and
       its final paths need none. The crossing difference is 57.5 ps in
       func and 66.3 ps in shift at SS (run checks-2-1-2). Closed. The
       other classes stay well above their floors (4,316 cells against a
       need of 677), which the release notes list.
   * - N2
     - Re-spreading adc_data and clk_smp over a narrower die moves the
       outer column groups 8 to 16 um against the PHY's fixed pins, which
       the 450 ps ADC input budget, resting on abutment, does not cover.
     - medium
     - The ADC and output pins keep their 2.0 offsets within each lane
       column, and the column pitch stays 62.208 um. The area comes from
       the edge strips and the spine.
     - floorplan-2.1 compares every pin of the 2.1 top with the 2.0 top:
       ADC and output offsets in each column, sides and the west order are
       equal, with the column pitch 62.208 um, and its failing cases fail
       (run checks-2-1-2). The die is 65,216 um2 against the 2.1 limits'
       goal (run top-2-1-close-1). Closed.
   * - N3
     - The 2.0 placed trial met setup and failed only FF hold in shift. In
       a shorter spine each lane's partner across it (lane 7-k) is an nb
       neighbor, so a trial judged by setup alone could shorten the
       earliest nb arrival below the lanes' -min unseen, and the lag
       cannot be read before the trunks exist.
     - medium
     - Every trial is judged at global route and also by FF and SS hold in
       both modes, the earliest nb_data and nb_valid arrival and the lag
       of clk_h and clk_q at every lane pin, from a clock tree built for
       that trial. The top meets the -min with its own delay where needed,
       never by SLVT or a lane change.
     - Each of the seven trials (runs top-2-1-trial-1 to 7) was judged so.
       On the routed 2.1 layout, flat timing gives the least nb_data
       arrival as 41.1 ps at FF, 54.9 at TT and 75.7 at SS (lane 4, whose
       path does not cross the spine), and every lag inside its window
       with at least 10.6 ps to spare (run checks-2-1-2). The top needed
       no delay of its own. Closed.
   * - N4
     - The plan's sum of parts (a 51.84 um lane, 10.4 um channels, 10 um
       strips) missed the 2.0 die by about 0.6 um each way, and 51.84 x
       103.14 um is not the lane's 5,341.2 um2.
     - low
     - The derivation reads the lane (51.786 x 103.14 um) from its LEF
       and names each rounding: lane grid 0.576 um, row grid 0.54 um, core
       margin 0.54 um, halo 1.08 um and the top's M6 grid of 0.064 um for
       the lane rows.
     - No run. The derivation and its roundings are in the specification
       (section Release 2.1, Outline). Closed.

Return path
-----------

We checked the added path against the limits that bind the rest of the
lane and the exchange, at the plan's 7 taps and 60 x 120 um lane.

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

All eleven bench tests (workload, registers, log, overwrite, corr, gaps,
reset_smp, reset_cfg, reset_both, skew, mixed) pass on the RTL and on the
synthesized and final netlists of both levels, in the whole sign-off runs
lane-signoff-4 and top-signoff-5, and from three random start states with
``make bench-random``. The last recorded state of the project's checks, on
the released layouts (lane-route-12, top-route-7):

=============== ====================================== ============================================ ============
check           view                                   result                                       record
=============== ====================================== ============================================ ============
phase           RTL and final netlists, zero delay     pass, every reset kind at its minimum        phase-1
                and SS and FF layout delays            length, random starts
xprop           RTL and final netlists                 pass at the 72-cycle power-up pulse          checks-2
scan            final lane, final top                  pass, 4 lane and 16 top chains               checks-2
timing-flat     routed levels, extracted wires         pass, hold +10.6 ps at FF, +33.5 ps at SS    flat-route-6
timing-clocks   routed levels, SS and FF               pass, skew 29.7 ps, insertion 510.9 and      flat-route-6
                                                       504.5 ps, crossings 37.3 ps at SS
timing-ratio    routed levels, SS and FF               pass, no negative entry                      flat-route-6
timing-lag      routed levels, SS, TT and FF           pass, every lag inside the lane's            flat-route-6
                                                       constraints
timing-size     routed levels                          lane SLVT 11.7%, top 0.0%, M6 bands 33.5%    flat-route-6
check_floorplan placed and routed lane at 11 taps      pass, 18 items                               lane-route-2
sign-off        lane                                   SIGNOFF PASS                                 lane-signoff-4
sign-off        top                                    SIGNOFF PASS                                 top-signoff-5
=============== ====================================== ============================================ ============

The xprop and scan records are from the layouts of run checks-2. The
release run (release-1) repeats every check on the released layouts.

On the release 1.1 layouts every check has a 1.1 target, and all of them
and their failing cases passed in run checks-3, with both 1.1 sign-off
configurations in runs lane-signoff-5 and top-signoff-6. The release run of
1.1 (release-4, commit 748b6cc) repeats them from a clean checkout, and
all passed there.
