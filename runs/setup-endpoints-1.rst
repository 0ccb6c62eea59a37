Setup at register endpoints, run 1
==================================

Every top sign-off run has read 0.0 ps of setup. Record top-signoff-3 put
this down to the lockup latches after the lanes' chains, which borrow in
func mode. To see the real margin we timed the top as sign-off timed it in
run top-signoff-4, from the database, the parasitics of each corner and the
Liberty list that the run left behind, with the lanes as their Liberty
views. The worst setup slack was then taken over flops, SRAMs and the lane
pins only, and every latch that borrows was listed with its borrowed time
(``make timing-endpoints``). The same was done on the flat design of both
levels (``make timing-endpoints-flat``), on the routed layouts of the same
run (lane database cbfd6feac3ae, top a5940027f14e).

Cause
-----

At SS in func mode a single latch borrows. It is scan_lockup_lane_6, which
catches chain 1 of u_lane3 for the top's next segment. The lane's clock to
scan_out delay of 412.6 ps brings the data 13.0 ps after the latch opens on
the falling edge of clk_smp:

.. code-block:: text

   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk_smp)
   Endpoint: scan_lockup_lane_6 (negative level-sensitive latch clocked by clk_smp)
    412.6  642.0 v u_lane3/scan_out[1] (dfe_lane)
      2.5  716.7 v scan_lockup_lane_6/D (DLLx1_ASAP7_75t_L)
     10.1  699.9 v scan_lockup_lane_6/CLK (DLLx1_ASAP7_75t_L)
     13.0  716.7   time borrowed from endpoint
             0.0   slack (MET)
   max time borrow                       494.1
   time given to startpoint               16.9

   Startpoint: scan_lockup_lane_6 (negative level-sensitive latch clocked by clk_smp)
   Endpoint: u_corr_engine.sum[220]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_q)
     70.8 3812.3 v scan_lockup_lane_6/Q (DLLx1_ASAP7_75t_L)
      0.0 3863.9 v u_corr_engine.sum[220]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
           478.3   slack (MET)

The latch path reads zero by construction, and the borrowed time goes on
to the scan path that leaves the latch, which meets with 478.3 ps. This
confirms the record, with the detail that only one latch borrows on this
layout. No latch borrows at TT or FF, nor in shift mode. The top's real
setup margin at SS is 67.5 ps, on the adc_valid input into its capture
register, after the 450 ps input budget.

Results
-------

Worst setup slack in ps. The sign-off figure is the worst over all
endpoints. The other two columns take flops, SRAMs and lane pins only.

===== ====== ======== ======== ======== =========================================
mode  corner sign-off top      flat     worst top endpoint
===== ====== ======== ======== ======== =========================================
func  SS     0.0      +67.5    +35.4    u_adc_capture.smp_valid[5] from adc_valid
func  TT     +123.4   +204.7   +219.6   u_adc_capture.smp_valid[7] from adc_valid
func  FF     +203.2   +279.9   +291.9   u_adc_capture.smp_valid[7] from adc_valid
shift SS     +4219.3  +4409.1  +4402.2  u_clk_rst.lane_rst_h[6] from scan_lockup_14_43
shift TT     +4354.7  +4526.1  +4521.1  u_clk_rst.lane_rst_h[6] from scan_lockup_14_43
shift FF     +4434.0  +4583.1  +4570.5  u_clk_rst.lane_rst_h[6] from scan_lockup_14_43
===== ====== ======== ======== ======== =========================================

The worst flat endpoint at SS is inside a lane, at
u_lane3/u_deriv.g_conv[0].deriv[20], a clk_smp path of the derivative
filter. The lane's own sign-off gave +42.0 ps for it.

Every top figure equals the one in sign-off's own endpoint list for that
mode and corner, including the 0.0 ps. The top is timed by OpenROAD's
timer, which sign-off runs, because the router's timer does not read the
format of the sign-off database. On the netlist of the same layout, the
router's timer also gave 18.3 ps less reconvergence credit on the latch
path, which launches on the rising edge and closes on the falling edge,
and 65.9 ps at the worst flop instead of 67.5 ps. The flat sessions use the
router's timer like the flat check, so at SS three latches borrow there
(28.4, 14.1 and 9.5 ps).

Checks
------

- ``make timing-endpoints-bad`` times the top at SS in func mode with ten
  times the setup uncertainty of clk_smp, and the check fails on it as it
  must (-202.5 ps at u_adc_capture.smp_valid[5]).
- The lane had been laid out again before these sessions ran, so the
  lane's Liberty views in the build no longer matched the sign-off run. The
  check refused them, and the sessions read copies of the views that the
  run had read (``ENDPOINT_VIEWS``).

Not checked
-----------

- Sign-off also turns on gated-clock and recovery checks. These sessions do
  not, and the figures compared above still match.
- Hold is not part of this check.
- The flat figures come from the flat netlists and parasitics written from
  the same layouts before the lane was laid out again, not from a fresh
  extraction.
