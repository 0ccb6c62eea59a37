Runs
====

One row for each run that decided something, with its record beside this
file. Slack is the worst of the modes at the slow corner with OCV, in ps.
Overflow is that of global placement until the design is routed, and of
global routing after. Area is the level's own placed cell area in um2,
without macros, lanes and tap cells. A dash marks a figure that the stage
does not give yet.

============== ========== ========= ======= ======= ======= ========= ===== ======= ========================
run            level      stage     WNS     TNS     hold    overflow  DRC   area    note
============== ========== ========= ======= ======= ======= ========= ===== ======= ========================
top-place-1    panaca_dfe 2_place   +116.6  0       +15.9   0.096     \-    1,290   lane floorplan abstract,
                                                                                    no lane timing view
lane-place-1   dfe_lane   2_place   -55.7   -156.8  -12.3   0.100     \-    1,995   nb_data pins into the
                                                                                    lms_est capture
top-place-2    panaca_dfe 2_place   +116.2  0       +8.3    0.095     \-    1,808   lane floorplan abstract,
                                                                                    lane slow view
flat-place-1   flat       2_place   +69.7   0       +7.9    \-        \-    \-      ideal clocks, FF hold
                                                                                    -24.1 at SRAM data pins
top-place-3    panaca_dfe 2_place   +86.6   0       +16.4   0.093     \-    2,019   routed lane abstract,
                                                                                    spine 60 um, 16 chains
top-route-1    panaca_dfe 5_final   -0.0    0       +37.2   0         21    2,621   markers at two lane pins,
                                                                                    FF hold +12.3
lane-place-2   dfe_lane   2_place   +42.1   0       -12.3   0.099     \-    2,238   11 taps, ideal clocks,
                                                                                    hold at ports
lane-route-1   dfe_lane   5_final   +43.6   0       +28.9   0         0     2,385   extracted wires, FF hold
                                                                                    +7.4
lane-route-2   dfe_lane   5_final   +35.4   0       +20.5   0         0     2,362   M5 pins off the straps,
                                                                                    FF hold +6.9
lane-signoff-1 dfe_lane   sign-off  +42.0   0       +17.7   0         0     2,362   SIGNOFF PASS, FF hold
                                                                                    +5.3
top-signoff-1  panaca_dfe sign-off  0.0     0       +36.7   0         5     2,602   FF hold +12.0, latches,
                                                                                    lane pins, gatesim
top-signoff-2  panaca_dfe sign-off  0.0     0       +37.0   0         5     2,621   FF hold +12.2, latches and
                                                                                    lane pins open
top-route-2    panaca_dfe 5_final   -0.0    0       +33.6   0         0     2,699   lane pins clear of straps,
                                                                                    FF hold +11.6
top-signoff-3  panaca_dfe sign-off  0.0     0       +30.7   0         0     2,699   FF hold +10.3, only stale
                                                                                    pending rows failed
top-signoff-4  panaca_dfe sign-off  0.0     0       +30.7   0         0     2,699   SIGNOFF PASS
flat-route-1   flat       5_final   -0.0    0       -22.0   \-        \-    \-      FF hold, clk_smp into
                                                                                    clk_h and clk_q in lanes
============== ========== ========= ======= ======= ======= ========= ===== ======= ========================
