Panaca-DFE release notes
========================

Releases are named by commit. A release is rebuilt by checking out its
commit (``git checkout COMMIT``) in a fresh clone, linking ``build/`` to an
empty folder and running ``make signoff SIGNOFF_FLAGS=--release``.

Release 2.2
-----------

Release 2.2 repairs three design faults of release 2.1 and lays both
levels out anew, the lane in the 2.0 outline and pin places and the top in
the 2.1 outline, pins and floorplan. The RTL, model and bench changes are
the patches of ``eco/r2_2`` on the 2.0 tree, built in ``build/r2_2``. The
lane runs the 2.0 lane scripts and the top the 2.1 top scripts, unchanged,
through ``flow/lane_2_2/lane.mk`` and ``flow/top_2_2/top.mk``, with their
own sign-off configurations (``dfe_lane_2_2``, ``panaca_dfe_2_2``) on the
locked 2.2 limits, which are those of the 2.0 lane and the 2.1 top.
Release 2.1 is not rebuilt by the 2.2 run. It stays commit e8a71a9, and
the scripts of the earlier releases' ECOs and trials run there.

What changed
~~~~~~~~~~~~

- Estimators: each clk_h update takes two error sets, the row in the C16
  registers and the one before it, and steps by half their summed
  gradient (specification, LMS estimators). A lane therefore sees every
  row, and a tone at an odd multiple of 1/32 of the full rate, or two
  tones whose sum or difference is an odd multiple of 1/16, no longer
  stands still in what it sees. One such tone now ends at 53.7 to 64.2 dB
  after 160,000 cycles (run tone-long-1). The mean step for a given MU_j is
  that of 2.1. The LMS loop counts 24 cycles for the older set of lanes 0 and 7,
  exactly the bound.
- Register bridge: the clk_cfg half drops its request level in every
  state on a clk_cfg edge on which it sees reset_done low. A level left by
  power-up or scan shift therefore never starts an access, provided that
  clk_cfg runs for at least 4 cycles while rst_n holds reset_done low, or
  that rst_cfg_n ends before reset_done rises (integration notes, Resets).
- Reset sequencer: reset_done and the reset sources take releasing as well
  as the release count, so a one-edge rst_n pulse on the last two edges of
  a release restarts it, and reset_done rises on a common edge of clk_h
  and clk_q once every reset leaf is free.
- Model and bench (patches): the model follows the two-set update. Three
  tests join the bench, each of which fails on the 2.1 RTL with its own
  verdict (run bench-2-2): a tone at 5/32 of the full rate, a power-up
  from 30 random start states with rst_cfg_n after rst_n and a write held
  on the bus, and one-edge rst_n pulses 1 and 2 edges before reset_done.
  The log run gained reads at every clk_smp phase, for a new lane mutant.
  After run signoff-2-2-1 the scoreboard came to hold a top access to a
  start more than two clk_cfg periods before cfg_ack, and the corr run
  gained 32 reads of CORR_SWEEPS against sweep ends, which fail on a
  register hub that takes top reads late (run read-edge-1).
- Lane layout: 16,792 cells from synthesis against 14,349, 69% utilization
  against 62% in the same outline, with the 2.0 scripts and settings.
- Top layout: the 2.1 scripts, outline and floorplan on the 2.2 netlist
  and lane views.
- Project checks: the 2.1 set on the 2.2 layouts (``eco/r2_2/checks``),
  the lane's pin and register-bus checks against the 2.0 lane, and the
  three fault tests with their failing cases.
- Documents: the specification's LMS section with both sets, the loop
  count, the measured settling of run lms-settle-1 and the input
  condition that remains, and the interface and integration notes on the
  bridge and the rst_n sequence.

Verdicts
~~~~~~~~

================ =======================================================
item             result
================ =======================================================
dfe_lane_2_2     SIGNOFF PASS with --record, 27 checks (signoff-2-2-1)
panaca_dfe_2_2   SIGNOFF PASS with --record, 29 checks (signoff-2-2-1)
project checks   every check and failing case on the 2.2 layouts passes,
                 45 steps with the lane, fault and top report steps
                 (signoff-2-2-1)
fault tests      each fails on the 2.1 RTL and passes on 2.2 (bench-2-2)
top read edge    the corr run fails on a hub that takes top reads late
                 and passes on 2.2 (read-edge-1)
lock             ``signoff lock`` passes in the project's folder
pending list     the spine window of 2.1 and of 2.2 (project rows)
================ =======================================================

Figures
~~~~~~~

=================================== ================ ================
figure                              release 2.1      release 2.2
=================================== ================ ================
lane cells, synthesis and placed    14,349, 17,628   16,792, 20,555
lane utilization                    62%              69%
lane setup SS, hold FF              +1.4, +5.8 ps    +1.0, +4.1 ps
top setup at flops and SRAMs, SS    +12.7 ps         +31.6 ps
top hold, FF                        +12.4 ps         +12.4 ps
flat hold, FF and SS                +11.1, +34.0 ps  +11.1, +33.8 ps
ADC capture, output (flat, SS)      +15.4, +52.1 ps  +35.7, +39.1 ps
skew clk_smp, clk_h, clk_q, SS      13.8, 64.5,      10.2, 65.5,
                                    33.6 ps          45.1 ps
crossing difference, SS             57.5 ps (func),  64.0 ps (func),
                                    66.3 ps (shift)  71.5 ps (shift)
least lag margin                    10.6 ps          8.9 ps
least nb_data arrival, FF (flat)    41.1 ps          42.3 ps
SLVT share, lane and top            13.7%, 0.9%      14.1%, 3.0%
hold cells, top                     4,316            4,400
lane power                          10.31 mW         11.18 mW
top power, lanes included           104.52 mW        111.31 mW
static IR drop, lane and top        0.387%, 0.65%    0.47%, 0.65%
LMS loop, worst lane                23 cycles        24 cycles
tone at 5/32, fit before and after  13.6, 1.0 dB     13.6, 18.9 dB
=================================== ================ ================

The 2.2 figures are those of runs lane-2-2-close-1, top-2-2-close-1,
checks-2-2-1 and bench-2-2, on the layouts that run signoff-2-2-1 rebuilt
byte for byte. The tone row is the bench's short scene (8,000 cycles) on
the 2.1 and 2.2 RTL. Power and IR drop rest on the SRAMs' typical-only
views and are estimates.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 2.1 stand, but for the ADC capture, which now keeps
+31.6 ps. Added in 2.2:

- The LMS loop now counts exactly the bound, 24 cycles, for the older set
  of lanes 0 and 7, so no stage is left in it. Counted to the first
  product that uses the coefficient, as review R9 once counted, it would
  be 26.
- The lane's placement density is at its limit: the placer's least
  feasible density is 0.617 against the target of 0.62, so further logic
  does not fit the frozen lane outline.
- The lane keeps +1.0 ps of setup and +4.1 ps of FF hold at sign-off, both
  on nb_valid and nb_data into the estimator capture. The layout flow reads
  that hold about 7 ps worse than sign-off and leaves 73 endpoints under its
  own margin, because it refers the nb_data input delay to an earlier
  clock arrival (run lane-2-2-close-1).
- The output paths inside the top lost 13 ps (flat +39.1 ps), and setup
  repair put 652 of their 1,149 cells on SLVT (run checks-2-2-1).
- The spine's tightest window at global route is 117% (pending row
  spine_groute_2_2), with the cause of the 2.1 row and no new attempt.
- The bridge repair works only on clk_cfg edges: after power-up or scan
  shift, clk_cfg must run for at least 4 cycles while rst_n holds
  reset_done low, or rst_cfg_n must end before reset_done rises
  (integration notes, Resets).
- The power-up test shows the bridge fault only from a random start state
  (5 of 30 states on the 2.1 RTL), since the simulator takes an unknown
  request level as low.
- A tone or a pair of tones that no blind calibration of an 8-way
  interleave can see through stays outside the estimators' range
  (specification, LMS estimators). The settling figures are measured for
  one scene and are not limits.
- Run signoff-2-2-1 signed off 2.2 with the bench before run
  read-edge-1. The top's function sign-off passed again with the new
  bench (run read-edge-1), but sign-off's gate-level runs of it were not
  made.
- Mutant survivors: lane 21 and 92 and top 4 and 27, those argued in run
  mutants-2. A new lane survivor, 104 (coef_log's read_waited held at 0),
  gained reads at every clk_smp phase in the log run and was caught in
  run ci-4.

Release 2.1
-----------

Release 2.1 is the 2.0 top laid out again in a smaller outline, 243.0 x
268.38 um (65,216 um2, 12.4% under 2.0), for SoCs that carry two
instances (specification, Release 2.1). Function, clocks, RTL, constraints,
bench, ports and register map are those of 2.0, and every lane instance is
the signed-off 2.0 lane. Only the top is laid out again, in ``build/r2_1``,
by a copy of the 2.0 top flow (``flow/top_2_1``, whose changes against 2.0
are listed in ``flow/top_2_1/changes.diff``) with its own sign-off
configuration (``panaca_dfe_2_1``). Release 2.0 stays as it is and is
rebuilt byte for byte by the 2.1 release run. Its own sign-off stays
available as ``make signoff-2.0``. Release 2.1 is commit e8a71a9 (``git
checkout e8a71a9``), judged by run release-9.

What changed
~~~~~~~~~~~~

- RTL, constraints, bench and lane: nothing.
- Outline: edge strips of 2.16 to 2.70 um in place of about 10 um, and a
  57.24 um spine in place of 60.48 um, each derived in the specification.
  The column pitch (62.208 um) and the ADC and output pin offsets in every
  column are those of 2.0, and the west pins keep their order. Each lane
  row sits on the top's M6 grid, so that a third of the M6 tracks over
  every lane stays free for the top.
- Register files: two at each end of the spine, pins toward the center,
  in place of four at its center.
- Clocks: the clk_smp trunk buffer is sized again for the shorter trunks
  (a BUFx6f in place of a BUFx8), and the correlation engine's gated clk_q
  tree is built to the latency of the stage_data registers that its
  snapshot reads, which takes the nominal lag out of that crossing.
- Threshold voltage: SLVT only where a path still fails after setup repair
  at LVT. The named swap of the exchange chains and the divider fanout is
  gone, and the top holds 0.9% SLVT in place of 18.0%.
- Project checks: the 2.1 set of ``eco/r2_1/checks`` (34 steps), the 2.0
  checks on the 2.1 top with a new floorplan and pin check against the 2.0
  top, every lane's u_lms.cap_* endpoints named in flat timing, and the
  clock report in shift.
- The release record gains the 2.0 lane and top DEF checksums
  (``eco/release_2_0.sha256``).

Verdicts
~~~~~~~~

================ =======================================================
item             result
================ =======================================================
dfe_lane_2_0     SIGNOFF PASS with --release, 29 checks (release-9)
panaca_dfe_2_1   SIGNOFF PASS with --release, 30 checks (release-9)
project checks   every check and failing case on the 2.1 layout passes,
                 34 steps, with the top's diff, Vt, lag, nb and
                 hold-class reports and the Vt failing case
1.0 to 2.0       the 1.0 DEFs, the 1.1 lane DEF and LEF, and the 1.2 and
layouts          2.0 DEFs rebuilt byte for byte (release-9)
lock             ``signoff lock`` passes in the project's folder for every
                 configuration
pending list     one row: the spine's tightest global-route window
================ =======================================================

Figures
~~~~~~~

=================================== ================ ================
figure                              release 2.0      release 2.1
=================================== ================ ================
die area, top                       74,463 um2       65,216 um2
top setup at flops and SRAMs, SS    +102.7 ps        +12.7 ps
top hold, FF                        +12.2 ps         +12.4 ps
flat hold, FF and SS                +11.1, +34.0 ps  +11.1, +34.0 ps
ADC capture, output (flat, SS)      +102.2, +67.6 ps +15.4, +52.1 ps
skew clk_smp, clk_h, clk_q, SS      22.9, 54.8,      13.8, 64.5,
                                    \- ps            33.6 ps
crossing difference, SS             51.6 ps          57.5 ps (func),
                                                     66.3 ps (shift)
insertion clk_smp, clk_h, clk_q, SS 502.6, 504.9,    494.4, 496.4,
                                    512.2 ps         500.5 ps
least lag margin                    4.8 ps           10.6 ps
least nb_data arrival, FF (flat)    41.4 ps          41.1 ps
SLVT share, top                     18.0%            0.9%
hold cells, top                     4,368            4,316
own cells, top                      23,013           24,546
own-cell power, top                 10.45 mW         10.41 mW
top power, lanes included           104.55 mW        104.52 mW
static IR drop, top                 0.75%            0.65%
throughput                          8.811 GS/s       8.811 GS/s
=================================== ================ ================

The 2.1 figures are those of runs top-2-1-close-1 and checks-2-1-2, on
the layout that run release-9 rebuilt byte for byte. The lane's figures
are those of 2.0, and its drop of 0.387% with the top's 0.65% gives 1.04%.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 2.0 stand, but for the lag margin (now 10.6 ps). Added in
2.1:

- The tightest spine window at global route is 116%, against the plan's
  100% (pending row spine_groute). The bus of the outer register file at
  each end crosses the inner file on M6 and comes down at its edge. Six
  arrangements gave 115% to 123% (runs top-2-1-trial-2 to 7), and turning
  the files was not tried. Detailed routing is clean.
- The ADC capture keeps +12.7 ps of setup at sign-off (2.0: +102.7 ps),
  on adc_valid from the pin at the die center to lane 7's valid register
  in column 0, now at LVT.
- The top holds 4,316 hold cells where its final paths need 677 and the
  derived floors come to 392. Each stage repairs hold to its own margin,
  the router's hold repair also pads endpoints that already meet it, and
  no stage takes cells out. A trial that repairs only misses, and only
  from global routes on (run top-2-1-hold-1), kept 1,509 cells and gave
  the ADC capture +75.8 ps, with sign-off's FF hold at +5.4 ps. It is not
  in this release, since it would need its own record and flat checks. The
  cfg_bridge class has a named cause (the clk_cfg tree's padding to
  clk_smp in shift) that was not changed.
- The hold floors are estimates at FF only, at 10 ps a cell.
- The top's own nb report reads low (31.8 ps at FF against 41.1 flat),
  because it counts from the midpoint of the lane view's early and late
  clock tree, where the lane's constraints count from the early mean (run
  nb-arrival-2). The flat check, which counts as the lane does, judges.
- The flat nb check reads a lane pin at the top driver's output where that
  net has no other load, which misses the wire to the lane's edge (up to
  8.5 ps low in lane 0, on the safe side; lane 4, the least, is not
  affected).
- The routed ECO stage of the 2.1 top found nothing to repair, so its
  repair path has still never run.
- Against its origin the die has its south and north pins 8.064 um
  further west than 2.0, so an SoC that abutted the 2.0 top moves its PHY
  and channelizer by that offset (integration notes, Release 2.1).
- In shift, scan_clk reaches the lane flops 611.8 ps after its pin at SS.
  The insertion limits name the functional clocks, so the clock report
  prints this without judging it. Read as a limit in shift, 600 ps would be
  missed.
- The failing cases of the lag, nb, port, clock, ratio and LMS loop checks
  are results files of the 2.0 copy and read no layout, as in 2.0. The
  lane's own pin and register-bus checks stay in the 2.0 set, since the
  lane did not change.

Release 2.0
-----------

Release 2.0 is the 1.1 GHz speed grade of release 1.2: clk_smp at
0.908 ns, clk_h at 1.816 ns and clk_q at 3.632 ns (specification, Release
2.0). Function, register map, ports, the lane's outline and the top's
outline, pins and pin order are those of 1.2. Both levels are synthesized
and laid out afresh in ``build/r2_0`` from the 1.2 tree and the patches of
``eco/r2_0``, with their own stage scripts (``flow/lane_2_0``,
``flow/top_2_0``) and sign-off configurations (``dfe_lane_2_0``,
``panaca_dfe_2_0``). Release 1.2 stays the 1.0 GHz grade and is rebuilt
byte for byte by the 2.0 release run. Its own sign-off stays available as
``make signoff-1.2``. Release 2.0 is commit 55955ff (``git checkout
55955ff``), judged by run release-8.

What changed
~~~~~~~~~~~~

- RTL: nothing. No timing patch was needed, so the LMS loop keeps 22
  cycles, 23 in lanes 0 and 7.
- Bench and model (patch, locked): every run takes its schedules, bounds
  and watchdog from the clock periods, and every clk_smp and clk_cfg edge
  is checked against the scoreboard's time.
- Constraints (patches): the 2.0 clocks and uncertainties, the absolute
  port budgets of 1.2, and a least arrival of nb_data and nb_valid at the
  lane pins of 40, 28 and 20 ps at SS, TT and FF (run nb-arrival-1).
- Lane layout: the 1.2 floorplan and the 1.x flow at the 2.0 clocks, with
  13.7% SLVT.
- Top layout: SLVT by name on the exchange chains and the divider fanout
  (18.0% of the top's cells), nb_data paths held at LVT and checked, and
  the clk_smp trunk ahead of the lanes sized so that the divided clocks
  reach the lane pins inside the lane's lag window.
- Project checks: the 2.0 set of ``eco/r2_0/checks`` (32 steps), with the
  nb_data least arrival in the lag check and a check of the port paths.
- The release record gains the 1.2 lane and top DEF checksums
  (``eco/release_1_2.sha256``).

Verdicts
~~~~~~~~

================ =======================================================
item             result
================ =======================================================
dfe_lane_2_0     SIGNOFF PASS with --release, 29 checks (release-8)
panaca_dfe_2_0   SIGNOFF PASS with --release, 30 checks (release-8)
project checks   every check and failing case on the 2.0 layouts passes,
                 32 steps, and the top's Vt check with its case
1.0, 1.1 and 1.2 the 1.0 DEFs, the 1.1 lane DEF and LEF and the 1.2 DEFs
layouts          rebuilt byte for byte (release-8)
lock             ``signoff lock`` passes in the project's folder; it reads
                 N/A in the release run's clone outside it
pending list     empty
================ =======================================================

Figures
~~~~~~~

=================================== ================ ================
figure                              release 1.2      release 2.0
=================================== ================ ================
clk_smp period                      1.000 ns         0.908 ns
lane setup, SS                      +21.9 ps         +1.4 ps
lane hold, FF                       +10.2 ps         +5.8 ps
top setup at flops and SRAMs, SS    +71.9 ps         +102.7 ps
top hold, FF                        +10.3 ps         +12.2 ps
flat hold, FF and SS                +10.6, +33.5 ps  +11.1, +34.0 ps
ADC capture, output (flat, SS)      \-               +102.2, +67.6 ps
skew clk_smp, SS                    38.4 ps          22.9 ps
insertion clk_smp, clk_h, clk_q, SS 524.3, 500.1,    502.6, 504.9,
                                    523.6 ps         512.2 ps
SLVT share, lane and top            11.3%, 0.0%      13.7%, 18.0%
lane power                          9.41 mW          10.31 mW
top power, lanes included           95.7 mW          104.55 mW
static IR drop, lane and top        0.42%, 1.13%     0.387%, 0.75%
throughput                          8.000 GS/s       8.811 GS/s
lane mutants, all                   29/30            29/30
=================================== ================ ================

The 2.0 figures are those of runs lane-2-0-close-1, top-2-0-close-3 and
checks-2-0-2. The IR limits of 2.0 are 0.8% in the lane and 2.2% at the
top, the 3% of the requirements shared anew.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.2 stand. Added in 2.0:

- The lane keeps +1.4 ps of setup and +5.8 ps of FF hold alone, both on
  the estimator capture, because hold repair fills the nb_data window.
- The divided clocks reach the lane pins 4.8 ps inside the lane's lag
  window at worst (FF, func, clk_q), under the 5 ps aimed at. A top that
  moves its clock trunks must pass the lag check again.
- The least nb_data arrival budget was taken from the 1.2 layouts less
  an estimate for 2.0. The 2.0 layouts give 41.4 ps at FF against the
  20 ps budget, and the lag check holds every later layout to it. The
  check counts from the lane registers' mean early arrival. Counted from
  the midway mean it would read about 20 ps less.
- The top's own least nb_data report, which takes the lane's clock tree
  from its view, reads 32.2 ps at FF where flat timing reads 41.4 ps.
- The top's routed ECO stage has not had anything to repair, so its
  repair and re-route steps have never run.
- The LMS loop check judges each run's worst lane against 24 cycles. It
  does not show that every lane counts what it counted in 1.2, because the
  locked bench prints only the worst lane.
- The top's exchange swap takes 13.8 points of SLVT, and the top's
  leakage rises with it.
- The 1.2 checks that compared the scan chains and the top's layout with
  the previous release have no 2.0 counterpart, because both levels are
  rebuilt and their chains stitched anew.
- The phase bench names the netlists' flops as synthesis writes them, so a
  synthesis that renames one makes the check fail until the bench follows.
- Power and IR rest on the SRAMs' typical-only views and stated macro
  powers.

Release 1.2
-----------

Release 1.2 is commit b5f0e00 (``git checkout b5f0e00``), judged by run
release-6. It adds SAT_MASK (lane offset 0x009, reset 0xF) and REVISION 2
to every lane as a metal-only ECO on the routed 1.1 lane (interface notes,
Count mask; specification, Release 1.2 ECO). The 1.0 and 1.1 sources,
patches and stage scripts are unchanged. The 1.2 changes are patches in
``eco/r1_2/`` that make applies to a copy of the 1.1 tree, and the ECO has
a stage of its own in ``flow/lane_eco_1_2/``.

What changed
~~~~~~~~~~~~

- RTL (patch): the mask register in sat_monitor, held as its complement
  mask_off so that its reset value 0xF is D low on the spare scan flops, a
  write on the SAT_FLAGS strobe told apart by the clk_q register
  u_regs.coef_wr_index[0], the count gated by the mask, the SAT_MASK read
  and REVISION 2. No port changes.
- Model and bench (patches): the mask in the model, mask cases in the
  monitor run, SAT_MASK reads in every monitor read, rst_n against mask
  writes in the gaps run (also to a lane whose rows clip), random mask
  writes in the mixed run, and four failing cases.
- Lane layout: 49 spare cells and 12 pins of existing cells are rewired,
  and 89 nets (45 new) are routed on M2 to M5 with pin access on M1 (run
  lane-eco-2). Every cell keeps its master and place, fill included, and
  M6, V5 and every clock net keep their 1.1 wiring. The lane LEF is byte
  for byte that of 1.1.
- Spares left: 28 NAND2, 27 NOR2, 26 inverters, 30 buffers, 28 AOI21, 25
  OAI21, 34 XOR2, 29 AO22 and 30 scan flops.
- The SoC takes again the lane's masks of M1 to M5 and V1 to V4, its
  Liberty, netlist and SPEF, and the top's GDS and Liberty (integration
  notes, Release 1.2).
- The release record gains the 1.1 lane DEF and LEF checksums, and the
  release run rebuilds and checks both before the ECO starts.

Verdicts
~~~~~~~~

================ =======================================================
item             result
================ =======================================================
dfe_lane_1_2     SIGNOFF PASS with --release, 30 checks (release-6)
panaca_dfe_1_2   SIGNOFF PASS with --release, 31 checks (release-6)
project checks   every check and failing case on the 1.2 layouts passes
                 (release-6), 49 steps in all
1.0 and 1.1      the 1.0 DEFs of both levels and the 1.1 lane DEF and LEF
layouts          rebuilt byte for byte (release-6)
CI               ``.ci/run`` (``make check`` at CI's settings) passed 25
                 of 25 in 2,650 s (44 minutes) from a fresh clone of
                 95ea58f, the release commit with its documents
pending list     empty
================ =======================================================

ECO figures
~~~~~~~~~~~

============== ======= ============ ============ ========
figure         lane    lane goal    top          top goal
============== ======= ============ ============ ========
cells added    0       0            0            0
cells removed  0       0            0            0
cells resized  0       0            0            0
cells moved    0       0            DEF equal    \-
nets rerouted  89      at most 89   DEF equal    \-
layers changed M1 to   M6 and V5    none         \-
               M5, V1  held
               to V4
============== ======= ============ ============ ========

Before and after
~~~~~~~~~~~~~~~~

=================================== ================ ================
figure                              release 1.1      release 1.2
=================================== ================ ================
lane setup, SS                      +22.0 ps         +21.9 ps
lane hold, FF                       +10.2 ps         +10.2 ps
top setup at flops and SRAMs, SS    +71.9 ps         +71.9 ps
top hold, FF                        +10.3 ps         +10.3 ps
flat hold, FF and SS                +10.6, +33.5 ps  +10.6, +33.5 ps
skew clk_smp, SS                    37.8 ps          38.4 ps
insertion clk_smp, clk_h, clk_q, SS 523.6, 498.7,    524.3, 500.1,
                                    521.8 ps         523.6 ps
lane synthesized cells              14,200           14,285
lane placed cells and cell area     2,588.9 um2      2,588.9 um2 (same
                                                     cells)
lane wire length                    91,300 um        92,181 um
lane power                          9.36 mW          9.41 mW
lane static IR drop                 0.42%            0.42%
lane mutants, all                   29/30            29/30
top mutants, all                    28/30            28/30
=================================== ================ ================

The fix's own paths have SS setup +190.6 ps and FF hold +18.4 ps at
worst over their 584 endpoints (run lane-eco-2). Skew and insertion are
0.4 to 1.8 ps above 1.1's at every corner, with the same sinks, through
coupling of the new wires, since no clock wire moved.

Runs
~~~~

Run release-5 was the first release run of 1.2. It found three faults:
the 1.1 abstract that the ECO compares with was built by no release step,
the sign-off record had no 1.2 rows, and the four-state failing case of
the mask forced a wire that the RTL drives again, so the check passed it.
All three were fixed, and the record rows were written by --record runs
on that build. Run release-6 is the whole release run on the release
commit, from a fresh clone with an empty build folder.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 stand, except the count_seen mutant: a proof at the
ports now shows that no SAT_COUNT strobe reaches the first two clk_smp
edges after any lane's rst_smp is released (``make count-seen-proof``).
Added in 1.2:

- The clock-figure check allows 3.0 ps against 1.1, a bound chosen after
  the 1.8 ps difference was measured (run lane-eco-2).
- The count_seen proof covers two edges. Bounds of 24 and 27 edges were
  left undecided after 5 minutes.
- How many of the mixed run's random SAT_MASK writes meet a counted row
  depends on the simulator's random sequence, and in one window of the
  gaps run the expected mask comes from a read that the model checks
  (interface notes, test plan).
- The mixed run waits out the drain after each random rst_n pulse,
  because the model marks the reset only after the drain and a quiet
  request could then meet the response-time check's blind spot. The frozen
  1.1 bench has the same sequence without the wait, and could fail a
  correct access under another random sequence.
- The 1.2 checks' targets depend on the patched copy of the tree but do
  not remake it: in a working build ``make build/r1_2/src/applied`` must
  run after a patch changes. A release run starts from an empty build and
  is not affected.
- The mutant survivors stand: lane 22 and 92, top 4 and 26, as in 1.1.
- The 1.2 ECO's stamps name the 1.1 lane by its absolute path, so a build
  folder copied to another checkout runs the 1.2 ECO again. A release run
  starts from an empty build and is not affected.
- The locked cell limits (46,000 and 26,000) are twice the requirements'
  estimates (23,000 and 13,000), bind nothing and may misstate the
  requirements.

Release 1.1
-----------

Release 1.1 is commit 748b6cc (``git checkout 748b6cc``), judged by run
release-4. It adds a saturation monitor to every lane (SAT_COUNT, SAT_FLAGS
and LANE_INFO REVISION, in the interface notes) and spare cells for later
metal-only fixes. It is a functional ECO on the routed 1.0 lane, so the 1.0
sources are unchanged and the 1.1 changes are patches in ``eco/`` that make
applies to a copy of the tree (specification, Release 1.1 ECO). The top
does not change. Its 1.1 GDS takes the 1.1 lane in.

What changed
~~~~~~~~~~~~

- RTL (patch): the clip bits of the offset, gain, skew and I/Q clamps,
  carried with each row to C15, the new module sat_monitor, and two lane
  register offsets in lane_regs. No port changes.
- Lane constraints (patch): the scan_in setup multicycle is gone, because
  every chain now begins on a clk_smp flop.
- Model and bench (patches): the monitor in the model, a twelfth run
  (monitor), monitor reads in the workload, registers, reset and mixed
  runs, and rst_n against monitor writes and reads in the gaps and mixed
  runs. The 1.0 bench files are unchanged. The recipe of the 1.0 failing
  case ``make bench-bound-bad`` now calls the simulator through the tool
  include's bench macro, with the same command.
- Lane layout: 1,626 cells added and 221 removed by the ECO, none moved or
  resized (run lane-eco-1). Spare cells are 2.04% of the lane's logic cells
  on a 10.4 x 12.9 um grid.
- Checks: every project check has a 1.1 target that reads only the 1.1
  layouts. The phase check now watches every tree of all eight lanes, and
  its timed runs go side by side.

Verdicts
~~~~~~~~

================ =======================================================
item             result
================ =======================================================
dfe_lane_1_1     SIGNOFF PASS with --release, 30 checks (release-4)
panaca_dfe_1_1   SIGNOFF PASS with --release, 31 checks (release-4)
project checks   all 27 checks and failing cases on the 1.1 layouts
                 pass (release-4), and the bench steps of ``make
                 check`` pass on the same commit
1.0 layouts      rebuilt byte for byte (release-4)
pending list     empty
================ =======================================================

ECO figures
~~~~~~~~~~~

============== ======= ============== ============ ========
figure         lane    lane goal      top          top goal
============== ======= ============== ============ ========
cells added    1,626   1,278 to 1,733 0            0
cells removed  221     221            0            0
cells resized  0       0              0            0
cells moved    0       0              DEF equal    \-
nets rerouted  2,578   at most 3,150  DEF equal    \-
============== ======= ============== ============ ========

Before and after
~~~~~~~~~~~~~~~~

=================================== ================ ================
figure                              release 1.0      release 1.1
=================================== ================ ================
lane setup, SS                      +24.9 ps         +22.0 ps
lane hold, FF                       +9.9 ps          +10.2 ps
top setup at flops and SRAMs, SS    +71.9 ps         +71.9 ps
top hold, FF                        +10.3 ps         +10.3 ps
flat hold, FF and SS                +10.6, +33.5 ps  +10.6, +33.5 ps
lane synthesized cells              13,641           14,200
lane cell area                      \-               2,588.9 um2
lane scan flops on chains           2,570            2,710
lane timing exceptions              4                2
lane static IR drop                 0.39%            0.42%
top static IR drop                  1.13%            1.13%
lane mutants, all and control       \-               29/30, 19/20
top mutants, all and control        \-               28/30, 20/20
=================================== ================ ================

Listed exceptions
~~~~~~~~~~~~~~~~~

Those of release 1.0 stand, with two changes: the scan_in multicycle is
gone, and reg_wdata[31:29] are read (SAT_COUNT loads all 32 bits), so
their unread-input allowance is gone from the lane's 1.1 configuration.

The top's frozen table takes the 1.0 final netlist as its start and holds
ports, netlist, clock tree and logic. Sign-off refuses a DEF start equal to
the final layout, and the top's 1.1 DEF is the 1.0 one, which ``make
top-1.1`` checks byte for byte against the release record. That check, not
sign-off's, holds the top's placement, wires, pins and outline.

The clean run of commit 3095815 (release-2) failed two of its 33 steps.
The top's record check failed because its recorded power had left the
lanes out (run top-signoff-6), and the register-bus arc check failed on a
1.0 view that no 1.1 step built. Both were mended and passed again on the
same build. The whole clean run was then repeated twice: on commit
7edbc4b (release-3) and on commit 748b6cc, which adds the monitor's
bench phases against rst_n (release-4, 73 minutes). Both passed all 33
steps with SIGNOFF PASS at both levels.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below stand, except the phase check's coverage of one
leaf per tree in two lanes. Added in 1.1:

- The ECO's retry after a router stop on a pin without access has run only
  against a stand-in error.
- The changed registers of the ECO are given by hand
  (``eco/changed_registers.txt``). The equivalence proof of the imported
  lane, and sign-off's equiv check, catch a register missing from it.
- Bench gaps on the monitor: no run counts from zero past all ones (2^32
  rows), and no read can show a row that the lane counts in the rst_n
  drain (interface notes, test plan). The gaps and mixed runs now put
  rst_n in each of 56 cycles of SAT_COUNT and SAT_FLAGS writes and reads
  while rows clip, and ``make bench-monitor-reset-bad-1.1`` fails them on a
  monitor whose flags survive rst_n.
- The bench's response-time check cannot place the release of reset_done
  when no valid row follows a read acknowledged in the drain, and then
  fails a correct access. The reset phases of the gaps and mixed runs wait
  106 clk_smp cycles after rst_n falls before their next request, so that
  no run meets it.
- A mutant that gives count_seen a reset value of 1 survives one extra
  draw (seed 2). It differs only when a SAT_COUNT strobe meets the first
  clk_smp edge after rst_smp is released, and in the gaps run loads
  requested during a reset reach the lane 26 to 34 edges after it. That is
  a measurement and an argument, not a proof.
- The timed phase runs still start from random states only and do not
  simulate scan mode.

Release 1.0
-----------

Release 1.0 is the front end as built from commit 8839b47
(``git checkout 8839b47``): the RTL frozen at commit 02f9f5c, both levels routed to GDS (runs lane-route-12
and top-route-7), and their hand-off views. One ``make signoff
SIGNOFF_FLAGS=--release`` run from a clean checkout of that commit, with
``build/`` linked to an empty folder, rebuilt every result from the
committed files and judged it (run release-1).

Verdicts
~~~~~~~~

================ ====================================================
item             result
================ ====================================================
dfe_lane         SIGNOFF PASS with --release, 29 checks passed
panaca_dfe       SIGNOFF PASS with --release, 30 checks passed
project checks   every check and failing case passes (25 steps)
pending list     empty
================ ====================================================

The rebuilt layouts are byte for byte those of runs lane-route-12 and
top-route-7, on which the runs lane-signoff-4, top-signoff-5 and
flat-route-6 were recorded. The figures are in run release-1.

Contents
~~~~~~~~

=================== =====================================================
item                where
=================== =====================================================
RTL                 ``rtl/``, frozen at commit 02f9f5c
specification       ``doc/plan.rst``
interface notes     ``doc/interface.rst``, with the test plan
integration notes   ``doc/integration.rst``
ratio report        ``doc/ratio_report.rst``, generated by
                    ``make ratio-report`` from the released layouts
design review       ``doc/design_review.rst``
hand-off views      ``make handoff``: GDS, LEF, Liberty at SS, TT and FF,
                    netlist, SPEF per corner and SDC of each mode, for
                    dfe_lane and panaca_dfe, in ``build/handoff/``
run records         ``runs/``, indexed in ``runs/runs.rst``
=================== =====================================================

Listed exceptions
~~~~~~~~~~~~~~~~~

These stand in the sign-off configurations with their reasons, and every
check passes with them:

- Lockup latches (``scan_lockup_*``) that scan stitching adds where a chain
  passes from one clock tree to the next, at both levels.
- reg_wdata[31:29] unread in the lane, since no lane register has a field
  above bit 28.
- The scan ports (scan_in, scan_out), which the RTL ties off and layout
  stitches in, held by scan_en at 0 for the equivalence checks.
- In the lane's func constraints, scan_in has a setup multicycle of 2 at the
  capture clock; the equivalence check with scan_en at 0 proves that no
  register depends on it in that mode.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending list is empty. These are not misses of any limit, but the
integration team should know them:

- The SRAMs have typical-only Liberty views, derated by 10% at every
  corner. Slack into and out of them, IR drop and power are estimates, and
  DRC and LVS do not reach inside them.
- The top's sign-off setup figure reads 0.0 ps at SS, because a lockup
  latch borrows on a scan path in func. ``make timing-endpoints`` reports
  the flops and SRAMs apart (+71.9 ps at SS in func, run release-1).
- The lag of clk_h and clk_q at the lane pins moves by up to 7 ps from one
  routed top to the next. The lane's constraints carry the mean and range
  of four routes, and ``make timing-lag`` checks the current one; a new top
  route must pass that check, or the lane must be routed again.
- Mutant survivors: lane 18, 29 and 92 and top 4 and 25, each analysed in
  run mutants-2 (unreachable from the top ports, or a missing reset with no
  effect). For top 4 and 25 the analysis is an argument, not a proof.
- The clock phase check covers one leaf flop per tree in lanes 0 and 7,
  runs without timing checks, and has no timed run from an unknown start
  state or in scan mode (run phase-1).
- The bench has no accumulator read that meets a reset, and after rst_cfg_n
  alone its runs reach 21 edges where a log read is allowed 24 (interface
  notes, test plan).
- The locked cell limits (46,000 for the lane and 26,000 for the top) are
  twice the requirements' estimates of 23,000 and 13,000. Synthesis gives
  13,641 and 7,575 cells, so no limit binds, but the limits may misstate
  the requirements.
- No IR analysis has used an SoC bump map, the top's LEF and Liberty have
  not been read by an SoC flow, and the insertion of clk_cfg and scan_clk is
  not recorded.
