Lane 2.0 closure, run 1
=======================

The lane at the 2.0 clocks from synthesis to its timing views, with the
nb_data least arrival in both constraints (run nb-arrival-1), then a full
sign-off run. Commit 8b13aa8 with the changes of the next commit, with

.. code-block:: text

   make lane-views-2.0
   signoff run signoff/dfe_lane_2_0.toml -j 8 --out build/signoff/dfe_lane_2_0.lead1

The lane flow is that of the trial (flow/lane_2_0, 4 threads), so the
only change against run lane-2-0-route-1 is the -min of nb_data and
nb_valid: 40, 28 and 20 ps at SS, TT and FF in place of 0. Synthesis,
floorplan and placement came out as in the trial. The whole flow took
2 minutes 54 seconds.

.. image:: lane-2-0-close-1.png
   :width: 300

Result
------

============================ ================= ================= =========
figure                       lane-2-0-route-1  lane-2-0-close-1  limit
============================ ================= ================= =========
setup SS (func)              +2.8 ps           +1.4 ps           0
hold FF (func)               -13.6 ps          +8.6 ps           0
hold FF (shift)              -16.4 ps          +5.8 ps           0
hold SS (func)               -5.3 ps           +33.7 ps          0
cells                        17,581            17,628
hold buffers                 2,135             2,133
SLVT share                   13.4%             13.7%             28%
power (TT, workload)         10.29 mW          10.31 mW
IR drop                      0.385%            0.387%            0.8%
============================ ================= ================= =========

Setup and hold both end on the estimator capture (u_lms.cap_upper_q[1]
for setup, u_lms.cap_lower_i[6] for hold). Hold repair still fills the
window on these paths, because the clk_smp to clk_h crossing carries the
lag range of the top's divided clocks (37 ps at FF in func, 43 ps in
shift) as hold uncertainty. The hold buffers are spread over the other
crossings as before, so their count barely moved. Every other class keeps
the margins of the trial: logic depth +24.9 ps, fanout +33.0 ps, xo_data
+76.1 ps at SS, the write into u_lms.acc +970.9 ps at SS and +27.1 ps at
FF, the clk_q to clk_h pair into u_lms.acc +120.4 ps.

Sign-off
--------

.. code-block:: text

   FAIL  sdc          20 of 22 items passed, 688 s
         fail input_delay/func: nb_data[0], nb_data[10], nb_data[11] and 54 more: [0.04, 0.6] ns
         against the mean clock arrival at SS (min at most 0, max at least 0.6)
   PASS  slack        36 of 36 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 1910 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dfe_lane_2_0 (not signed off): 28 passed; failed: sdc, record

Every other group passed: bench 17 of 17, coverage, gatesim, equiv, drc,
lvs, routing, clocks, power, ir, crossings and the rest. The sdc check
held the nb_data ports to the configuration's general port budget, whose
least input delay is 0. The configuration now gives nb_data* and nb_valid
their own budget of [0.04, 0.6] ns, from the specification (section
Release 2.0, Budgets of 2.0), and ``--only sdc`` then passed 22 of 22.
The record check needs a --record run, which follows.

What this does not show
-----------------------

The 40/28/20 ps least arrival is a budget for the top. Only flat timing of
the 2.0 layouts shows that the top meets it and that hold on every lane's
u_lms.cap_* endpoints holds there, where hold inside a block read 4 to
6 ps worse than alone in 1.x. FF hold in shift keeps 5.8 ps here.
