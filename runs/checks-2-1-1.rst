Checks run 2.1-1
================

This run tried the 2.1 check set before any 2.1 top existed. It ran on the
2.0 layouts: the top folder ``build/r2_1/panaca_dfe/pnr`` held an exact copy
of the final 2.0 top (run top-2-0-close-3, DEF sha256 da2bdf54b406), with
the 2.0 lane of run lane-2-0-close-1 (DEF 134bee64ac66). So every figure
below is a figure of the 2.0 layout, and none of them says anything about
the 2.1 top. The endpoint steps read the 2.0 top's --record sign-off run,
since no 2.1 sign-off existed either.

.. code-block:: text

   make check-2.1-layouts R21_ENDPOINT_SIGNOFF=build/signoff/panaca_dfe_2_0.record1

The set was that of commit 045c9c3, and the hand-off failing case was run
again at 9429c54 (below). It took 17 minutes 40 seconds at 4 jobs of one
thread each and passed 32 of 34 steps.

The check set
-------------

``make check-2.1-layouts`` (eco/r2_1/checks/checks.mk) runs 17 checks and
17 failing cases. The 2.0 checks run through the 2.0 check make
(eco/r2_0/checks/layouts.mk) with the 2.1 top folder, the 2.0 lane folder
and a result folder of 2.1 (``build/r2_1/checks``), so none of the frozen
2.0 files changes. The hand-off views come from the 2.0 hand-off rules with
the 2.1 folders and land in ``build/handoff/r2_1``. Four checks are new:

- timing-cap-2.1 times every lane's u_lms.cap_* registers flat, at SS, TT
  and FF in both modes, and names the worst setup and hold endpoint of
  each lane for three kinds of path: every data pin, the data pins reached
  through the lane's nb_data and nb_valid pins, and the scan inputs.
- timing-clocks-shift-2.1 gives the clock report in shift. The sinks of
  each tree and the register pairs of every crossing are taken from the
  functional mode, and their scan_clk latencies from the shift mode of the
  same session. Skew per tree and crossing difference must be at most
  100 ps. Insertion is printed, not judged, because the insertion limits
  are functional.
- floorplan-2.1 reads the final 2.1 DEF, the final 2.0 DEF and the lane's
  LEF. It judges the die area (at most 66,000 um2), the column pitch
  (62.208 um), the channels (at most 12 um), the lane orientations, the pin
  set and sides, the ADC and output pin offsets within each lane column and
  their depth from the edge, the west pins' order, the M6 tracks over every
  lane and the routing layers.
- The hand-off failing cases gain the 2.1 top's abstract with adc_data[30]
  moved one M7 track, which the abstract check must find against the 2.1
  DEF.

The M6 share counts the top's own M6 tracks (offset 0.016 um, pitch
0.064 um) over each lane whose wire fits between the lane's M6
obstructions, by the rule of the lane's own band check. It must be at
least a third. Throughput is not a project step, because sign-off judges
it: the 2.1 limits keep the 2.0 goal of at least 8.8 GS/s on
bench_throughput_gsps, and the bench itself fails below 8 samples a
clk_smp cycle.

Results
-------

============================================= ================================ ==========
figure (2.0 layout)                           result                           limit
============================================= ================================ ==========
flat setup, SS func                           0.0 ps (a lockup latch that      >= 0
                                              borrows)
flat hold, FF and SS, both modes              +11.1 and +34.0 ps               >= 0
lane capture hold, nb paths, least            +48.7 ps (FF shift, u_lane4)     >= 0
lane capture hold, every data pin, least      +32.3 ps (FF shift, u_lane6)     >= 0
lane capture hold, scan inputs, least         +11.5 ps (FF, every lane)        >= 0
least nb_data arrival, lane 4                 41.4 ps (FF)                     -min 20
skew in shift, SS (clk_smp, clk_h, clk_q)     22.9, 54.8, 48.1 ps              <= 100
crossing difference in shift, SS              46.4 ps (clk_smp to clk_q)       <= 100
insertion at lane flops in shift, SS          596.8 ps (clk_smp)               not judged
ADC capture, output (SS func)                 +102.2, +67.6 ps                 >= 0
SLVT share, lane and top                      13.7%, 18.0%                     <= 28%
LMS loop, every bench run                     22 or 23 cycles                  <= 24
die area                                      74,463.0 um2                     <= 66,000
column pitch, channels                        62.208 um, 10.422 um             = 62.208,
                                                                               <= 12
M6 tracks free over u_lane0 to u_lane3        531 of 1611 (33.0%)              >= 1/3
M6 tracks free over u_lane4 to u_lane7        540 of 1611 (33.5%)              >= 1/3
pins against 2.0                              542 pins, sides, offsets and     equal
                                              west order equal
routing layers                                signals M1 to M7, M8 and M9      as limits
                                              VDD and VSS only
============================================= ================================ ==========

The clock report in shift gives the functional skew of each tree to the
tenth of a picosecond, because scan_clk enters above the three roots and
the trees below them are those of the functional mode. The crossing
difference in shift is 46.4 ps at SS against 51.6 ps in func.

What failed
-----------

- floorplan-2.1 failed on the die area, as it must on the 2.0 outline, and
  on the M6 share over the four south lanes. The lanes of the south row
  stand at y = 10.26 um, 20 nm off the top's M6 grid, and the lane's bands
  leave only 16 nm on each side of its own tracks, so each of the nine
  bands loses one top track. The north row (y = 173.88 um) is within the
  16 nm and keeps all 540. A lane origin whose y is within 16 nm of a
  multiple of 0.064 um keeps 540 tracks in either orientation (3.78 um
  does, 3.24 and 4.32 um do not). This is a finding on the 2.0 layout,
  whose own checks count the bands in the lane's frame only.
- handoff-check-bad-2.1 failed at 045c9c3 because the abstract check
  prints a summary line after the failing pin, which the failing-case rule
  counted as a second failure. At 9429c54 the rule takes that summary line
  as the summary, and the step passed alone (``make
  handoff-check-bad-2.1``).

Every other failing case failed on its fault. The floorplan cases are nine
copies of the DEF under test: adc_data[30] and out_data[60] moved by
0.576 um, cfg_addr[3] and cfg_addr[4] swapped, cfg_ack moved to the south
edge, lanes 3 and 4 moved 2.016 um east (channel 12.438 um), lanes 2 and 5
moved 0.576 um (pitch 62.784 um), an M6 wire across lane 2, an M8 wire on a
signal net and a die 20 um taller.

Step times
----------

The record of each step ends when the step does, which gives these times.

=============================== ========
steps                           time
=============================== ========
phase-2.1                       8.0 min
timing-endpoints-2.1            3.1 min
handoff-check-bad-2.1           2.4 min
floorplan-bad-2.1               1.5 min
every other step                under 1 min each
=============================== ========

The six flat sessions and the two extractions before them had run 51
seconds at three jobs in an earlier call of timing-sessions-2.1, and were
up to date in this run. From an empty build the set takes about one
minute more.

Trial on a 2.1 top in work
--------------------------

The set ran once more, at 8d58fa5, on a copy of a 2.1 top in work (final
DEF 206807bb412f, die 243.0 x 266.76 um) with the 2.0 lane, with its own
result folder (``R21_CHECKS=build/r2_1/checks_trial``). No sign-off run of
that top existed, so both endpoint steps failed on the missing sign-off
files, as a check that cannot run must. floorplan-bad-2.1 took the new
cases of 64ed975 halfway through and failed on its M6 share case, which
shifted lane 1 by half an M6 pitch and still left 538 tracks. That case was
replaced by the lane's abstract with one band narrowed, and the step then
passed (``make floorplan-bad-2.1``, all 14 cases). The other 31 steps
passed in 14 minutes 40 seconds.

============================================= ================================
figure (2.1 top in work)                      result
============================================= ================================
die area                                      64,822.7 um2
M6 tracks free, south and north lanes         538 and 540 of 1611
flat hold, FF and SS, both modes              +11.1 and +34.0 ps
least nb_data arrival, lane 4                 43.0 (FF), 57.3 (TT), 79.3 (SS)
lane capture hold, nb paths, least            +49.7 ps (FF shift, u_lane4)
ADC capture, output (SS func)                 +56.9, +30.3 ps
skew, SS func (clk_smp, clk_h, clk_q)         12.1, 64.4, 20.2 ps
crossing difference, SS, func and shift       56.0 and 61.2 ps (clk_smp to
                                              clk_h)
SLVT share, top                               1.6%
============================================= ================================

What this does not show
-----------------------

- Nothing about the 2.1 top. The run only shows that each step runs and
  that each failing case fails.
- The failing cases of the lag, nb, port, clock, ratio and LMS loop checks
  are results files or logs of the 2.0 copy. They read no layout, as in
  2.0.
- The lane-only checks of 2.0 (lef-2.0, regbus-arcs-2.0) are not in the
  2.1 set, because the lane is the signed-off 2.0 lane and check-2.0-layouts
  keeps them.
- Power and IR are judged by sign-off, not by a project step.
