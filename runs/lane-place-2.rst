Lane placement, run 2
=====================

The second placement of dfe_lane, on the complete lane RTL with
DERIV_TAPS at 11 and the lms_est capture of the nb_data pins moved ahead
of the slope subtraction. The flow and its settings are those of the
first run. The lane constraints now give clk_h and clk_q the top's gated
waveform, high for half a clk_smp period.

.. image:: lane-place-2.png
   :width: 300

Floorplan
---------

Synthesis gives 13,743 cells and 2,570 registers on 1,995.4 um2 besides
the SRAM. With each register at the area of its SDFH twin the cells take
2,182.8 um2, and with the SRAM's 702.2 um2 the core at 54% comes to
5,341 um2. The outline follows at 51.786 x 103.140 um, against 49.518 x
98.820 um in the first run, and the start utilization is 54.0%.

- 301 tap cells and 764 end caps.
- 398 signal pins on the north edge. xi_data has grown to 168 bits, so
  the exchange group takes 192 pins and 20.6 um of the edge.
- Nine M6 bands of 60 tracks cover 540 of the 1,612 M6 tracks (33.5%).
- Four chains of 642, 643, 642 and 643 registers with four lockup
  latches, in the same order of clock trees as in the first run.

Timing
------

Slow corner, ideal clocks, both modes in one session, parasitics from
placement. SRAM figures rest on its typical view and are estimates.

======= ======== ============ ===========
mode    group    setup (ps)   hold (ps)
======= ======== ============ ===========
func    clk_smp  +42.1        -10.4
func    clk_h    +184.4       -10.1
func    clk_q    +254.8       -12.3
shift   scan_clk +4,527.0     -12.3
======= ======== ============ ===========

Setup is met in every group of both modes, so each lies well within 5% of
its period. The nb_data paths into clk_h, which missed by 55.7 ps in the
first run, are gone from the list: the lane now registers the neighbor
terms as they arrive. The worst clk_smp path is the I/Q phase product:

.. code-block:: text

   Startpoint: u_lms.coef[120]$_DFF_P_
   Endpoint: u_iq.phase_high[20]$_DFF_P_
                                891.27   data arrival time
                                933.38   data required time
                                 42.10   slack (MET)

The hold misses are ports with a minimum input delay of 0 (scan_in into
SI, xi_data into the exchange capture, nb_data into the estimator
capture) under ideal clocks, and are left to the clock tree stage.

Before and after
----------------

=========================== ============== ===============
figure                      lane-place-1   lane-place-2
=========================== ============== ===============
DERIV_TAPS                  7              11
outline (um)                49.5 x 98.8    51.8 x 103.1
cells after placement       12,768         14,316
cell area (um2)             1,994.5        2,237.9
worst setup (ps)            -55.7 (clk_h)  +42.1 (clk_smp)
TNS (ps)                    -156.8         0
SLVT share                  13.0%          9.1%
placement overflow          0.100          0.099
=========================== ============== ===============

Not checked
-----------

- The early sign-off run and the floorplan check were not repeated on
  this placement.
