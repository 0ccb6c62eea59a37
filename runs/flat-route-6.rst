Flat timing of the lane with the scan_in multicycle, run 6
==========================================================

The lane of run lane-route-12 and the top routed on it (top-route-7),
timed flat as in run flat-route-5. Every check passes: flat timing,
clocks, ratio, lag and size, at SS, TT and FF in both modes.

======= ===== ============= =============
corner  mode  setup         hold
======= ===== ============= =============
SS      func  -0.0          +33.5
SS      shift +4114         +33.5
TT      func  +47.0         +18.0
TT      shift +4278         +18.0
FF      func  +142.0        +10.6
FF      shift +4372         +10.6
======= ===== ============= =============

Slack in ps. The setup figure of -0.0 at SS is latch borrowing on a scan
path (see run setup-endpoints-1). These layouts are the ones that the clean
rebuild of run release-1 repeats.
