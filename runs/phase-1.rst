Clock phase, run 1
==================

The phase check shows that clk_h and clk_q rise on the same clk_smp edge,
in their planned phase, after every reset. Project checks, run 2, left it
with rst_n pulses only, with zero-delay netlists, and with a failing case
that delays the clk_q root rather than the divider. We extended it as
follows and ran ``make -k phase phase-bad`` on the RTL of commit
02f9f5c, the last one that touched rtl/, and on the final layouts below.

What the check now covers
-------------------------

========================================= ============================ ==============================
case                                      run 2                        run 1 of this record
========================================= ============================ ==============================
power-up, both resets at their minimum    yes                          yes
rst_n alone in traffic, 1 to 300 cycles   yes, 72 at every divider     yes, unchanged
                                          phase
two rst_n pulses in drain, hold, release  yes                          yes, unchanged
rst_cfg_n alone in traffic                no                           4, 5, 12 and 40 clk_cfg cycles,
                                                                       0 to 7 edges after a clk_q edge
both resets together                      power-up only                rst_n 72 cycles, rst_cfg_n 4
                                                                       or 30 cycles, starting 3 cycles
                                                                       before rst_n to 19 after it
random kinds of reset                     rst_n only                   rst_n, rst_cfg_n, both
points watched                            divider buffers, roots,      the same and one leaf flop of
                                          pins of lanes 0 and 7        each tree in lanes 0 and 7
netlists                                  zero delay                   zero delay, and SS and FF
                                                                       delays of the final layouts
failing case                              clk_q root 1 cycle late      clk_q divider released one
                                                                       edge after clk_h's, on RTL and
                                                                       timed netlists, and the old one
========================================= ============================ ==============================

The leaf flops are the last stages of the lane's reset trees
(``u_reset.smp_stage[2]``, ``h_stage[2]`` and ``q_stage[2]``), which sit on
the ungated trees like the crossing registers. A rst_cfg_n pulse alone must
leave reset_done high and the clocks running, and the monitors already
fail on a clock that stops while reset_done is high. The monitors now
sample reset_done half a cycle after each edge, since with the layout's
delays its register output arrives after the quarter-cycle point at which
an edge is judged.

With delays, a rise must lie within 0.2 ns of the clk_smp edge at the same
point (less than a quarter cycle, so it names that edge alone), and a high
time within 0.1 ns of its planned 0.5 ns. Zero-delay runs keep both
windows at zero.

Netlists and delays
-------------------

The netlist runs copy ``build/panaca_dfe/pnr/5_final.odb`` with its
extracted parasitics, and ``build/dfe_lane/pnr/5_final.odb`` with its SS
parasitics and both timing views, before they start. Each level's netlist
and its SDF file at SS and FF are written from that copy by the router's
``write_sdf``, so netlist and delays come from one layout even while the
layout is rerun. Both layouts were replaced once during our work, and the
run was repeated on the newer pair:

============ ====================================================================
level        sha256 of the copied database
============ ====================================================================
panaca_dfe   7ebef015e524b7e79df0ad375a30aaaf71ab764352aab4e8eba9772840b51e3d
dfe_lane     d3278a10768beaa2ac3d7ef90417e2d90cc147512662b49f29cb2cf8ed38b08a
============ ====================================================================

The simulator reads SDF. The top's file goes to the top instance and the
lane's file to each of the eight lanes. The top's file also times each
lane at its pins from the lane's Liberty view, which would count the
lane's delays twice, so those paths are set to zero. They are kept as
entries because without them the simulator left the top's wires into
lane pins unapplied (2,464 of them on an earlier copy of the layout). With
them every cell of both files was matched and every wire applied but those
into the output ports of each level (274 of 45,418 at the top, 90 of
48,567 in each lane), which carry data only. The 720 top entries that the
simulator reports as not applied are conditional copies of the zeroed lane
paths. Annotating from the
testbench with ``$sdf_annotate`` gave the same delays but ran about twelve
times slower, so the files are given on the simulator's command line.

The timed runs need two forms that the tools' make include does not define
yet: ``check_sim_timed``, the simulator command with the cells' delay paths
on and timing checks off, and ``sim_sdf``, which gives one instance the late
delays of one SDF file. For this run both were given on make's command
line. Until the include defines them, phase-timed and phase-bad-timed stop
with ``FAIL phase: tools/tools.mk defines no check_sim_timed``.

Results
-------

================ ============================ =================== ======== ========== ========
target           view                         start state         resets   releases   result
================ ============================ =================== ======== ========== ========
phase-rtl        RTL                          unknown             171      125        pass
phase-rtl        RTL                          random, seeds 1-3   171-175  124-127    pass
phase-netlist    final netlists, no delay     random, seeds 1-3   171-175  124-127    pass
phase-timed      final netlists, SS delays    random, seeds 1-3   141-142  101-102    pass
phase-timed      final netlists, FF delays    random, seed 1      142      101        pass
phase-bad-rtl    RTL, release apart           unknown             \-       \-         fails
phase-bad-timed  final netlists, SS delays,   random, seed 1      \-       \-         fails
                 release apart
phase-bad-late   RTL, clk_q root 1 cycle late unknown             \-       \-         fails
================ ============================ =================== ======== ========== ========

Resets count the power-up, every rst_n pulse, every rst_cfg_n pulse alone
and every pair of pulses together. Each run checked 11,200 to 13,440 clk_h
and 5,600 to 6,720 clk_q rising edges at each of the six points, with 0
errors. Between 50 and 76 rst_n pulses and between 28 and 42 rst_cfg_n
pulses fell while a register access was under way. The timed runs keep
every fixed list of resets and take 4 random rst_n and 6 random mixed
resets instead of 20 and 12, because each took 6 to 7 minutes.

::

  phase lane 0 flops: 101 releases, 11265 clk_h and 5633 clk_q rising edges checked, 0 errors
  phase: 101 releases, 88 rst_n pulses, 34 rst_cfg_n pulses alone and 19 with rst_n
  PHASE PASS

The largest offsets seen in the timed runs, in ns, were the same for all
three SS seeds:

================ ============= ============== ============== ==============
point            corner        clk_smp after  rise from      clk_h to
                               the pin        clk_smp edge   clk_q
================ ============= ============== ============== ==============
divider buffers  SS            0.092          0.046          0.000
clock roots      SS            0.092          0.081          0.003
lane 0 pins      SS            0.198          0.073          0.009
lane 0 flops     SS            0.446          0.010          0.016
lane 7 flops     SS            0.446          0.010          0.016
clock roots      FF            0.057          0.045          0.001
lane 0 pins      FF            0.121          0.040          0.003
lane 0 flops     FF            0.265          0.009          0.007
================ ============= ============== ============== ==============

These are one leaf per tree in a dynamic run, not the clock targets, which
the flat timing reports measure.

Failing cases
-------------

The new case (tests/cases/phase_release_apart.sv) drives the clk_q gate's
enable from the present divider count instead of the next one. clk_q then
leaves every hold one clk_smp edge after clk_h and stays one edge behind.
The check fails at the first release after power-up, on RTL and on the
timed netlists:

::

  FAIL phase clock roots at 75.842 ns: clk_h started without clk_q
  phase clock roots: 6 releases, 545 clk_h and 272 clk_q rising edges checked, 828 errors
    (clk_h out of phase 539, clk_q without clk_h 272, release off a common edge 6,
     start without clk_q 6, stop within a period 5)

The timed failing case runs only the power-up and a few random resets, 28
seconds in all. The case of run 2, a clk_q root one cycle late, is kept as
phase-bad-late and still fails on RTL.

Not checked
-----------

- Timing checks are off in the timed runs, so setup and hold are left to
  sign-off. The SDF files are written without constraints, so the ports
  see ideal slews. The FF run uses the same extracted wires as SS, because
  the kit has one set of extraction rules.
- The SRAM macros have typical timing views only, so their pin delays are
  estimates at both corners. They do not lie on the clock paths.
- The timed runs start from random states only, not from an unknown one,
  and the unknown start is run on RTL only.
- Power-up was run with both resets at their minimum lengths only, and
  rst_cfg_n was never shorter than its minimum. rst_n pulses below the
  minimum were run after power-up only, where the sequencer stretches them.
- Only one leaf flop of each tree in lanes 0 and 7 is watched, and no
  register of the top. Scan mode and the change into it are not run.
- The RTL run from an unknown state and the runs from random state 1 share
  one seed, so their traffic and reset order are the same.
