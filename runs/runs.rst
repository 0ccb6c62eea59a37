Runs
====

One row for each run that decided something, with its record beside this
file. Slack is the worst of the modes at the slow corner with OCV, in ps.
Overflow is that of global placement until the design is routed, and of
global routing after. Area is the level's own placed cell area in um2,
without macros, lanes and tap cells. A dash marks a figure that the stage
does not give yet.

================== ========== ========= ======= ======= ======= ========= ===== ======= ========================
run                level      stage     WNS     TNS     hold    overflow  DRC   area    note
================== ========== ========= ======= ======= ======= ========= ===== ======= ========================
top-place-1        panaca_dfe 2_place   +116.6  0       +15.9   0.096     \-    1,290   lane floorplan abstract,
                                                                                        no lane timing view
lane-place-1       dfe_lane   2_place   -55.7   -156.8  -12.3   0.100     \-    1,995   nb_data pins into the
                                                                                        lms_est capture
top-place-2        panaca_dfe 2_place   +116.2  0       +8.3    0.095     \-    1,808   lane floorplan abstract,
                                                                                        lane slow view
flat-place-1       flat       2_place   +69.7   0       +7.9    \-        \-    \-      ideal clocks, FF hold
                                                                                        -24.1 at SRAM data pins
top-place-3        panaca_dfe 2_place   +86.6   0       +16.4   0.093     \-    2,019   routed lane abstract,
                                                                                        spine 60 um, 16 chains
top-route-1        panaca_dfe 5_final   -0.0    0       +37.2   0         21    2,621   markers at two lane pins,
                                                                                        FF hold +12.3
lane-place-2       dfe_lane   2_place   +42.1   0       -12.3   0.099     \-    2,238   11 taps, ideal clocks,
                                                                                        hold at ports
lane-route-1       dfe_lane   5_final   +43.6   0       +28.9   0         0     2,385   extracted wires, FF hold
                                                                                        +7.4
lane-route-2       dfe_lane   5_final   +35.4   0       +20.5   0         0     2,362   M5 pins off the straps,
                                                                                        FF hold +6.9
lane-signoff-1     dfe_lane   sign-off  +42.0   0       +17.7   0         0     2,362   SIGNOFF PASS, FF hold
                                                                                        +5.3
top-signoff-1      panaca_dfe sign-off  0.0     0       +36.7   0         5     2,602   FF hold +12.0, latches,
                                                                                        lane pins, gatesim
top-signoff-2      panaca_dfe sign-off  0.0     0       +37.0   0         5     2,621   FF hold +12.2, latches and
                                                                                        lane pins open
top-route-2        panaca_dfe 5_final   -0.0    0       +33.6   0         0     2,699   lane pins clear of straps,
                                                                                        FF hold +11.6
top-signoff-3      panaca_dfe sign-off  0.0     0       +30.7   0         0     2,699   FF hold +10.3, only stale
                                                                                        pending rows failed
top-signoff-4      panaca_dfe sign-off  0.0     0       +30.7   0         0     2,699   SIGNOFF PASS
flat-route-1       flat       5_final   -0.0    0       -22.0   \-        \-    \-      FF hold, clk_smp into
                                                                                        clk_h and clk_q in lanes
lane-route-3       dfe_lane   5_final   -0.6    \-      -132.5  0         0     \-      top's lag as source latency;
                                                                                        shift budgets fell back to
                                                                                        the ideal clock
lane-route-4       dfe_lane   5_final   +5.7    0       +8.7    0         0     \-      constraints read again once
                                                                                        every scene exists
top-route-3        panaca_dfe 5_final   -0.0    0       +8.8    0         0     \-      on lane-route-4
flat-route-2       flat       5_final   -0.0    0       -3.6    \-        \-    \-      clk_q into clk_h in lanes
                                                                                        1 and 5 at FF
lane-route-5       dfe_lane   5_final   +7.5    0       +7.5    0         0     2,415   range on all six crossings
top-route-4        panaca_dfe 5_final   -0.0    0       +12.6   0         0     \-      on lane-route-5
flat-route-3       flat       5_final   -0.0    0       +7.4    \-        \-    \-      every flat check passes
lane-signoff-2     dfe_lane   sign-off  +9.5    0       +5.4    0         0     2,415   FAIL: sdc (shift latency on
                                                                                        ports), die goal, record
lane-route-6       dfe_lane   5_final   +14.8   0       +6.0    0         0     \-      outline fixed, scan_clk per
                                                                                        pin; smp_i port hold
lane-route-7       dfe_lane   5_final   +14.8   0       +11.3   0         0     \-      routed repair under 9 ps
top-route-5        panaca_dfe 5_final   -0.0    0       +12.2   0         0     \-      on lane-route-7
flat-route-4       flat       5_final   -0.0    0       +11.3   \-        \-    \-      lag check fails: lag moved
                                                                                        up to 7 ps
lane-route-8       dfe_lane   5_final   +6.3    0       +3.2    0         0     \-      four-run lag; scan_in
                                                                                        squeezed in func
lane-route-9       dfe_lane   5_final   +11.6   0       +11.0   0         0     2,449   scan_in setup dropped
top-route-6        panaca_dfe 5_final   -0.0    0       +12.5   0         0     2,647   on lane-route-9
flat-route-5       flat       5_final   -0.0    0       +11.3   \-        \-    \-      every flat check passes
lane-signoff-3     dfe_lane   sign-off  +13.5   0       +11.2   0         0     2,449   FAIL: scan_in crossing
                                                                                        without a bound
lane-route-10      dfe_lane   3_cts     \-      \-      \-      \-        \-    \-      max delay on scan_in: stage
                                                                                        check finds 3 endpoints
lane-route-11      dfe_lane   5_final   +14.2   \-      -3044   0         0     \-      hold multicycle on the
                                                                                        launch clock
lane-route-12      dfe_lane   5_final   +24.6   0       +11.6   0         0     2,431   scan_in setup multicycle 2
lane-signoff-4     dfe_lane   sign-off  +24.9   0       +9.9    0         0     2,431   SIGNOFF PASS, recorded
top-route-7        panaca_dfe 5_final   -0.0    0       +10.6   0         0     \-      on lane-route-12
flat-route-6       flat       5_final   -0.0    0       +10.6   \-        \-    \-      every flat check passes
top-signoff-5      panaca_dfe sign-off  0.0     0       +10.3   0         0     2,751   SIGNOFF PASS, recorded
release-1          both       sign-off  +24.9   0       +9.9    0         0     2,431   clean rebuild, --release,
                                                                                        SIGNOFF PASS at both levels,
                                                                                        25 steps passed
lane-eco-1         dfe_lane   5_final   +22.0   0       +10.2   0         0     2,589   release 1.1 ECO, 1,626 cells
                                                                                        added, 221 removed
lane-signoff-5     dfe_lane   sign-off  +22.0   0       +10.2   0         0     2,589   1.1, SIGNOFF PASS, recorded
top-signoff-6      panaca_dfe sign-off  0.0     0       +10.3   0         0     2,751   1.1, FAIL on levels only
                                                                                        (a partial lane run read)
checks-3           both       checks    -0.0    \-      +10.6   \-        \-    \-      every 1.1 check passes
release-2          both       sign-off  +22.0   0       +10.2   0         0     2,589   1.1 clean rebuild, --release:
                                                                                        31 steps passed, 2 failed
                                                                                        (record, missing view); both
                                                                                        passed again on that build
release-3          both       sign-off  +22.0   0       +10.2   0         0     2,589   1.1 clean rebuild of 7edbc4b,
                                                                                        --release: SIGNOFF PASS at
                                                                                        both levels, 33 steps passed
release-4          both       sign-off  +22.0   0       +10.2   0         0     2,589   release 1.1, commit 748b6cc,
                                                                                        --release: SIGNOFF PASS at
                                                                                        both levels, 33 steps passed
lane-eco-2         dfe_lane   5_final   +21.9   0       +10.0   0         0     2,589   release 1.2 metal-only ECO:
                                                                                        0 cells changed, 89 nets
                                                                                        routed, slack,electrical only
release-5          both       sign-off  +21.9   0       +10.2   0         0     2,589   1.2 clean rebuild of df2d904,
                                                                                        --release: 46 steps passed,
                                                                                        3 failed (record, levels,
                                                                                        a mask failing case)
release-6          both       sign-off  +21.9   0       +10.2   0         0     2,589   release 1.2, commit b5f0e00,
                                                                                        --release: SIGNOFF PASS at
                                                                                        both levels, 49 steps passed
lane-2-0-place-1   dfe_lane   2_place   +28.9   0       -116.8  0.099     \-    2,368   release 2.0 trial, 0.908 ns,
                                                                                        1.2 floorplan, ideal clocks
lane-2-0-groute-1  dfe_lane   4_groute  +0.6    0       -21.1   0         \-    2,532   FF hold -22.0: 57 nb_data
                                                                                        endpoints, window too narrow
lane-2-0-route-1   dfe_lane   5_final   +2.8    0       -9.7    0         0     2,551   scratch sign-off: FF hold
                                                                                        -16.4, 10.29 mW, IR 0.385%
top-2-0-place-1    panaca_dfe 2_place   +50.8   0       +16.8   0.097     \-    1,999   2.0 clocks, 1.2 lane views,
                                                                                        clk_cfg stitching mended
top-2-0-route-1    panaca_dfe 4_route   -0.0    0       +36.7   0         0     2,672   2.0 clocks, FF hold +11.7,
                                                                                        SLVT 4.3%, IR 0.95%
nb-arrival-1       flat       5_final   \-      \-      \-      \-        \-    \-      1.2 layouts: least nb_data
                                                                                        arrival 40.7 ps at FF
lane-2-0-close-1   dfe_lane   sign-off  +1.4    0       +5.8    0         0     2,552   SIGNOFF PASS with --record,
                                                                                        nb_data -min 40/28/20 ps
top-2-0-close-1    panaca_dfe sign-off  0.0     0       +34.4   0         0     2,669   trial lane views, SLVT 18.0%
                                                                                        by name; clk_h port skew
top-2-0-close-2    panaca_dfe sign-off  0.0     0       +37.1   0         0     2,667   closed lane views; fails clk_h
                                                                                        port skew, levels, record
top-2-0-close-3    panaca_dfe sign-off  0.0     0       +37.3   0         0     2,680   final 2.0 top, lag trimmed;
                                                                                        SIGNOFF PASS with --record
checks-2-0-1       flat       checks    -0.0    0       +11.1   \-        \-    \-      2.0 check set: close-3
                                                                                        flat, lag, nb pass (nb FF
                                                                                        41.4, lane 4); trials 26
                                                                                        of 32 on 1.2, 29 of 32
                                                                                        on a top in work
checks-2-0-2       flat       checks    0.0     0       +11.1   \-        \-    \-      every 2.0 check on the
                                                                                        final layouts: 32 of 32
release-8          both       sign-off  +1.4    0       +5.8    0         0     2,552   release 2.0, commit 55955ff,
                                                                                        --release: SIGNOFF PASS at
                                                                                        both levels, 39 steps passed
top-2-1-trial-1    panaca_dfe 4_groute  +27.9   0       +35.2   0         \-    \-      2.1 outline, four files
                                                                                        at the east end; spine
                                                                                        gcell 122%
top-2-1-trial-2    panaca_dfe 4_groute  +27.1   0       +33.1   0         \-    \-      placement density 0.45;
                                                                                        123%
top-2-1-trial-3    panaca_dfe 4_groute  +28.8   0       +22.4   0         \-    \-      files mirrored, pins
                                                                                        east; 119%
top-2-1-trial-4    panaca_dfe 4_groute  +26.3   0       +32.0   0         \-    \-      two files at each end;
                                                                                        115%
top-2-1-trial-5    panaca_dfe 4_groute  +23.5   0       +32.8   0         \-    \-      spine 54.54 um; 119%
top-2-1-trial-6    panaca_dfe 4_groute  +21.6   0       +34.7   0         \-    \-      lane rows on the M6
                                                                                        grid, 65,216 um2; 116%;
                                                                                        the 2.1 outline
top-2-1-trial-7    panaca_dfe 4_groute  +24.1   0       +36.1   0         \-    \-      soft blockages along the
                                                                                        files; 119%
top-2-1-close-1    panaca_dfe sign-off  0.0     0       +37.1   0         0     2,753   final 2.1 top, FF hold
                                                                                        +12.4; SIGNOFF PASS with
                                                                                        --record
top-2-1-hold-1     panaca_dfe sign-off  0.0     0       +15.2   0         0     2,519   hold-cell trial: 1,509
                                                                                        hold cells (4,316), ADC
                                                                                        SS +75.8; 30 passed,
                                                                                        record fails
checks-2-1-1       flat       checks    \-      \-      \-      \-        \-    \-      2.1 check set on the 2.0
                                                                                        top and a 2.1 top in work
checks-2-1-2       flat       checks    0.0     0       +11.1   \-        \-    \-      every 2.1 check on the
                                                                                        final 2.1 top: 34 of 34
nb-arrival-2       flat       5_final   \-      \-      \-      \-        \-    \-      2.0 layouts: the top's nb
                                                                                        report 9.3 ps under flat
                                                                                        at FF, lane reference
                                                                                        from the view
release-9          both       sign-off  +1.4    0       +5.8    0         0     2,753   release 2.1, commit e8a71a9,
                                                                                        --release: SIGNOFF PASS for
                                                                                        the 2.0 lane and 2.1 top,
                                                                                        46 steps passed
lane-2-2-close-1   dfe_lane   sign-off  +1.0    0       +4.1    0         0     2,930   2.2 lane, 20,555 cells,
                                                                                        69%; SIGNOFF PASS with
                                                                                        --record, 11.18 mW
top-2-2-close-1    panaca_dfe sign-off  0.0     0       +37.3   0         0     2,710   2.2 top on the 2.2 lane,
                                                                                        2.1 outline and scripts,
                                                                                        FF hold +12.4; 29 passed
                                                                                        with --record, levels in
                                                                                        a run of its own
checks-2-2-1       flat       checks    0.0     0       +11.1   \-        \-    \-      every 2.2 check on the
                                                                                        final 2.2 top: 31 of 32,
                                                                                        phase once its bench
                                                                                        named the 2.2 flop, loop
                                                                                        check by hand
signoff-2-2-1      both       sign-off  +1.0    0       +4.1    0         0     2,710   release 2.2 from a fresh
                                                                                        clone, --record: SIGNOFF
                                                                                        PASS for the 2.2 lane and
                                                                                        top, 45 steps passed,
                                                                                        resumed after one fix
================== ========== ========= ======= ======= ======= ========= ===== ======= ========================

Runs without a record of their own are described in the record of the flat
run or sign-off that judged them: lane-route-4 and top-route-3 in
flat-route-2, lane-route-5 and top-route-4 in flat-route-3, lane-route-6,
lane-route-7 and top-route-5 in lane-signoff-2 and flat-route-4,
lane-route-9 and top-route-6 in lane-route-8 and flat-route-5,
lane-route-10 to lane-route-12 in lane-signoff-3, and top-route-7 in
flat-route-6. lane-2-0-route-1 is described in the record of
lane-2-0-groute-1.

Other records
-------------

- synthesis: cell counts and areas of both levels.
- checks-1, checks-2: clock phase, four-state reset and scan shift.
- checks-3: every project check on the release 1.1 layouts.
- phase-1: clock phase after every reset on the RTL and the final netlists.
- mutants-1, mutants-2: mutant runs and the survivors' analysis.
- setup-endpoints-1: the top's setup at flops and SRAMs without latch
  borrowing.
- handoff-1: the hand-off views of both levels and their checks.
- bench-2-0: the 1.2 bench at other clk_smp periods and the release 2.0
  bench patch.
- bench-2-2: the 2.2 model and the bench's tests of the three 2.2
  repairs, each failing on the 2.0 RTL and passing on the 2.2 RTL.
- lms-settle-1: settling time and residual errors of the 2.2 estimators
  on three tones through impaired sub-ADCs.
- tone-long-1: the 2.2 estimators on one tone at 3/32, 5/32 and 7/32 of
  the full rate for 160,000 cycles, 53.7 to 64.2 dB after adapting.
- ci-1: CI of the 2.0 check set.
- ci-2: CI with the function sign-offs beside the other steps, 13 of 13
  in 2,302 s on three cores (3,783 s in the old order).
- ci-3: CI of the 2.1 set on the whole machine, 15 of 15 in 665 s.
- ci-4: CI of the 2.2 set on a shared machine at reduced threads, 15 of
  15 in 2,996 s.
- release-7: ``make signoff`` of release 1.2 with the frozen releases'
  checks, all 72 steps passed.
