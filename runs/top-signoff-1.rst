Top sign-off, run 1
===================

The first whole sign-off run of panaca_dfe, on the layout of the first top
route (5_final.def and the GDS merged with the routed lanes' layout), with
the lane's views and GDS of its routed run. The verdict:

.. code-block:: text

   SIGNOFF FAIL panaca_dfe (not signed off): 25 passed; failed: gatesim, structure, routing,
   levels, record; not applicable: frozen, antenna, rebuilt, faults

Timing, clocks, electrical limits, parasitics, crossings, equivalence, the
RTL match, LVS, DRC, grid, IR and power all pass. The main figures:

====================== ============ =====================================
figure                 value        note
====================== ============ =====================================
setup slack            0.0 ps       SS func, latches after the lane chains
hold slack             +12.0 ps     FF, both modes
port skew              47.1 ps      limit 50 ps (5% of clk_smp)
clock slew             44.3 ps      limit 60 ps at TT
clk_smp mean arrival   458 ps       top registers, SS, sign-off extraction
IR drop                0.76%        limit 2.5% at the top
DRC                    0            kit deck on the merged GDS
power                  85.8 mW      77.7 mW of it the SRAMs and lanes
placed cells           23,365       2,602 um2, utilization 63.3%
====================== ============ =====================================

Failing items
-------------

- structure: the 49 DLLx1 lockup latches of the top's chains
  (scan_lockup_*) are latches that the configuration does not list. They
  need an [[allow]] entry with what = "latch" in the top's configuration,
  as the lane's chains need one for theirs.
- routing: five shorts of top M6 wires with the M6 obstruction of the north
  lanes, at pins xi_data[38] and xi_data[40] (for example u_lane4 and
  net4451 at 208.200 173.904 um). Both pins lie 0.032 um beside the lane's
  M4 supply strap at x = 11.048 um, and the routed lane's abstract covers
  the pin strip around them on M5 and M6. The router's own check also shows
  16 M5 spacing markers at the same pins in the south lanes, which
  sign-off does not count. The two pins must move one track off the strap
  in the lane.
- gatesim: lms_est's a_coef_follows assertion fails in u_lane1 at 1 ns in
  every test and seed, on the synthesized netlist as well as the final one,
  so the layout is not its cause. The bench change that keeps the design's
  assertions off until the power-up sequence has released every domain
  landed during this run.
- levels: the lane's whole run says FAIL (gatesim and structure), and it
  predates a change of rtl/top/clk_rst.sv.
- record: runs/signoff.csv has no panaca_dfe row. The figures are recorded
  once the layout passes.

Each stands in signoff/pending.

Not checked
-----------

- The project's flat timing, clock and ratio reports on both routed levels,
  which give the skew over lanes and top together.
- The scan shift check ran on this layout before sign-off and passed (16
  chains of 1,415 and 1,416 stages).
