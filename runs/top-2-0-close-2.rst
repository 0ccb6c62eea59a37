Top closure of release 2.0, run 2
=================================

The flow of run top-2-0-close-1 on the views of the closed 2.0 lane (run
lane-2-0-close-1, with the nb_data -min of the lane constraints), from
floorplan to GDS. Run at commit af6ba16 with the lane views copied into
``build/r2_0/dfe_lane/pnr``:

.. code-block:: text

   make top-place-2.0 top-place-trial-2.0 top-cts-2.0 top-cts-trial-2.0 top-groute-2.0 \
     top-groute-trial-2.0 top-route-2.0 top-route-trial-2.0 top-eco-2.0 top-final-2.0 top-gds-2.0 \
     top-vt-check-2.0 top-vt-check-bad-2.0 top-nb-arrival-2.0 top-picture-final-2.0

Results
-------

The ECO stage again found no failing endpoint. SS setup on extracted
wires, flow against sign-off's own figures at SS in func:

======================== ======== ======== ==================================
class                    flow     sign-off endpoint (flow)
======================== ======== ======== ==================================
ADC capture              +108.3   +104.9   u_adc_capture.smp_valid[3]
output                   +71.1    +106.3   out_data[59]
fanout (divider)         +141.5            u_corr_engine.stage_data[94]
exchange, top to lane    +244.5            u_lane7/xi_data[11]
nb_valid                 +182.3            u_lane4/nb_valid
nb_data                  +275.9            u_lane3/nb_data[20]
======================== ======== ======== ==================================

FF hold in the flow is +12.5 ps (u_xchg.exchange[37]/SI, shift). SLVT is
18.0% of the top's cells, none of them on the 1,579 cells of nb_data and
nb_valid paths (``top-vt-check-2.0``).

The least nb_data arrival at a lane pin after that lane's mean clk_smp
register arrival (``top-nb-arrival-2.0``) is 32.1 ps at FF and 60.1 ps at
SS, in lane 4 and in both modes, against the lane's -min of 20 and 40 ps.

Sign-off
--------

``signoff run signoff/panaca_dfe_2_0.toml -j 4 -D layouts=build/snap/close2
--only`` with every check but drc, on a copy of the final files, out to
``build/signoff/panaca_dfe_2_0.close2``. Each lane counted at
10.29 mW here (the lane trial's figure).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1618 s
   PASS  power        5 of 5 items passed, 1639 s
   FAIL  clocks       18 of 19 items passed, 2177 s
           fail port_skew/func/SS/clk_h: 0.10022 ns (at most 0.0908), u_clk_rst.lane_rst_h[4]$_DFF_P_/CLK at 0.4721, mean 0.3719; 1 of 6 port registers over
   PASS  ir           2 of 2 items passed, 3090 s

Worst setup is 0.0 ps at SS (the borrowing latch), +88.7 ps at TT and
+145.1 ps at FF, and worst hold +37.1 ps at SS, +20.3 ps at TT and
+12.4 ps at FF, the same in both modes. Power is 104 mW, and the static
drop 0.44% on VDD and 0.78% on VSS, against the top's 2.2%.

Lag of the divided clocks
-------------------------

The lag check of the 2.0 checks (run checks-2-0-1, on this database)
fails on clk_q: the lane constraints take clk_h and clk_q at the lane pins
65.7 and 66.7 ps after clk_smp at SS, with a range of 56 ps, and this top
gives them means of 76.4 and 80.9 ps, clk_q 37.9 to 128.7 ps. The
divider's gate, buffer and multiplexer (80.9 ps at SS in sign-off's clock
path) set the lag. Run top-2-0-close-3 brings it to the lane's figure.

Not checked
-----------

- drc, and the checks that the run had not reached when run
  top-2-0-close-3 replaced this layout (mutants, gatesim, levels, goals,
  faults, record).
