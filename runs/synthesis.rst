Synthesis, run 1
================

The first synthesis of both levels at full size, on the lane RTL of commit
372190b and the top RTL of the same tree, with the func constraints of each
level. Synthesis maps to the slow corner (SS, 0.63 V, 100 C) with LVT first
and SLVT allowed, keeps every register of the RTL under its own name, and
uses only flops that have a scan twin. The top takes the lane as a black
box. To size the lane we synthesized it at every legal DERIV_TAPS, with a
copy of dfe_pkg under build/ that changes only that value. The committed
package stays at 7.

Lane
----

Cell counts include the SRAM as one cell. Area is the cells' Liberty area
without the SRAM. With scan, each register takes the area of its SDFH
twin (0.073 um2 more), and the cell count is unchanged but for the four
lockup latches and scan-out buffers that stitching adds.

========== ======== ========= ========== ============= ============== ===========
DERIV_TAPS cells    registers SLVT share area (um2)    with scan      estimate
========== ======== ========= ========== ============= ============== ===========
5          11,584   2,154     5.6%       1,680.6       1,837.6        met, 0 ps
7          12,324   2,312     5.1%       1,785.2       1,953.7        met, 2 ps
9          12,961   2,458     5.9%       1,887.6       2,066.7        met, 3 ps
11         13,743   2,570     6.9%       1,995.4       2,182.8        met, 5 ps
========== ======== ========= ========== ============= ============== ===========

The estimate is synthesis's own timing of the netlist with its layout
figures (wires, clock tree, port buffers), at 1 GHz. Synthesis trades all
spare time for area, so every length meets with a few ps to spare. Its
plain timing with ideal clocks and wires by fan-out alone, before any
repair, reads -102 to -116 ps at 5 and 7 taps and -72 ps at 9 and 11.

At 7 taps the latest paths by the estimate are:

======================================================= =========================== =======
path                                                    kind                        slack
======================================================= =========================== =======
u_lms.coef[57] to u_offset_gain product_high[18]        coefficient into the gain   +1.7
                                                        product, one clk_smp stage
u_regs.mu[38] to u_lms.acc[251]                         step size into the          +3.3
                                                        accumulator, clk_q to clk_h
lane_id[1] to u_deriv difference[0][11]                 strap into the neighbor     +60.8
                                                        selection
======================================================= =========================== =======

In the ideal-clock report, the nb_data pins into the lms_est capture
registers (cap_slope_i and cap_slope_q) are the worst endpoints, because
the neighbor difference is formed before the capture register. The first
lane placement shows the same paths.

Top
---

The top has 7,575 cells of its own (plus the 8 lane boxes and 4 SRAMs),
2,093 registers, 1,157.5 um2 without the SRAMs and 1,310.1 um2 with scan
twins. 33 cells (0.4%) are SLVT. The estimate meets 1 GHz with 108 ps to
spare, and the latest path is the out_valid output register to its port.
The plan's 13,000 cells for the top's own logic came out at 58% of that
here. Placement buffering adds more (the second top placement holds 15,685
cells).

DERIV_TAPS
----------

The specification sets DERIV_TAPS to the legal value whose lane count comes
nearest 23,000. No length comes within 15% of it (19,550 to 26,450 cells),
so the specification records the measured size as the planned one. The
nearest is 11 at 13,743 cells, and we propose 11:

- The lane grows by 11.5% over 7 taps (1,420 cells, 229 um2 with scan), and
  the outline at 54% grows from about 4,920 to 5,340 um2.
- Every length meets the clock by the estimate, so timing does not decide.
- The exchange hops grow from about 210 um to 270 um, which the port budget
  of 600 ps on the top's side still covers (the second top placement met
  the lane hops with 288 ps or more at 7 taps).
- xi_data widens from 6 to 7 slots (144 to 168 pins).

At 11 taps the eight lanes and the top come to about 117,500 synthesized
cells, against the requirements' estimate of 197,000 placed cells.

Not checked
-----------

- All counts are from synthesis. Layout adds buffers, repair and the clock
  tree, which the placement records measure.
- The estimate rests on synthesis's layout figures, and the SRAM views are
  typical only, so every timing figure here is an estimate.
- The top was synthesized with the committed package at 7 taps only.
