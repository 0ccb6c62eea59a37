Release run 5
=============

The first release runs of 1.2: ``make signoff SIGNOFF_FLAGS=--release
R12_RUN=release-5`` from a fresh clone, with ``build/`` linked to an empty
folder, an empty HOME and the Makefile's defaults (SIGNOFF_CORES=8, four
threads for synthesis and layout).

The first attempt, on commit 9c30f52, stopped in the 1.2 ECO at its
abstract step. That step compares the 1.2 LEF with the 1.1 LEF, and no
earlier step of the release run made the 1.1 LEF, because
``release-1.1-rebuilt`` rebuilt only the 1.1 DEF. It had always been
present in the working build. Commit df2d904 makes the release run rebuild
the 1.1 abstract and check it against a checksum that joins the 1.1
release record. The attempt was stopped once the cause was clear.

The second attempt, on df2d904, took 86 minutes 51 seconds and ended with
46 steps passed and 3 failed:

.. code-block:: text

   SIGNOFF FAIL dfe_lane_1_2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL panaca_dfe_1_2 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
   xprop-bad-mask: the check passed a bad input
   46 passed, 3 failed

Causes and fixes
----------------

- record: runs/signoff.csv had no rows for either 1.2 configuration. Each
  was then signed off once more with --record into a folder of its own on
  the same build (dfe_lane_1_2 SIGNOFF PASS, 29 checks), and the rows were
  committed.
- levels (top): it reads the lane's report of this run, which had failed
  on record alone.
- xprop-bad-mask: the fault forced the sat_mask wire of lane 6. The RTL
  patch holds the mask as its complement in mask_off and drives sat_mask
  from it, so the wire went back to 0xF when the force was released and the
  four-state check passed the bad input. The fault now forces mask_off
  (commit 3311dc3), and the check fails on it.

Results that stand
------------------

- The 1.0 DEFs of both levels equal the release record, and the 1.1 lane
  DEF and LEF equal the 1.1 record.
- The ECO: 89 changed nets (45 new), 20,002 nets held and identical, new
  wiring on M1 to M5 and V1 to V4 only (1,319.9 um, where these nets had
  439.0 um), 0 router and antenna violations, and a lane LEF byte for byte
  that of 1.1. Changed paths: SS setup +190.6 ps, FF hold +18.4 ps.
- Proofs: the rewired lane equals the 1.2 synthesized netlist, and the
  planted fault is found. The count_seen proof passes, and its failing
  case fails.
- dfe_lane_1_2: every check but record passed, with frozen (base layers,
  M6, V5, pins, outline, clock tree) and all the ECO goals. Setup +21.9 ps,
  hold +10.2 ps, mutants 29 of 30 (survivors 22 and 92, as in 1.1).
- panaca_dfe_1_2: every check but levels and record passed. Setup 0.0 ps
  (a borrowing lockup latch), hold +10.3 ps, power 95.7 mW, mutants 28 of
  30 (survivors 4 and 26, as in 1.1).
- Project checks on the 1.2 layouts: flat hold +10.6 ps at FF and +33.5
  ps at SS, skew 38.4 ps, insertion 524.3 ps (clk_smp) and 500.1 and
  523.6 ps (clk_h, clk_q) at SS, crossing difference 37.3 ps, SLVT 11.3%,
  top setup at flops and SRAMs +71.9 ps, skew and insertion 0.4 to 1.8 ps
  above 1.1's at every corner with the same sinks, the scan chains equal to 1.1's, and the register-bus arcs
  without a new clock.

These figures are not a sign-off of 1.2. The release run on the fixed
commit is run release-6.
