Top reads against their edge, run read-edge-1
=============================================

At commit 2337ed7 this one-line change of the register hub passed every
test of CI::

   rtl/top/reg_hub.sv, line 122
   old: if (start && !host_wr && !is_lane && !acc_low_read) begin
   new: if (start && !host_wr || !is_lane && !acc_low_read) begin

The changed hub loads host_rdata with the top read value on every clk_q
edge on which the address is neither a lane register nor an accumulator
low half, not only on the edge that starts a read. The address stays put
until the clk_cfg half of the bridge takes host_rdata on the edge that
raises cfg_ack, so a read of a top register returns the value held before
the last clk_q edge ahead of cfg_ack. The interface notes (Accumulator
reads) give the value held before the edge that starts the access. Only
CORR_CTRL (its clear bit) and CORR_SWEEPS can change while a read is under
way: ID and TOP_INFO are constants, SCRATCH and the accumulator high half
change only through accesses, and cfg_rdata after a write is not specified.

Why no test saw it
------------------

The scoreboard does not know the clk_q edge on which an access starts, and
kept every edge from one clk_q period after the request to one clk_cfg
period before cfg_ack. A scratch run of the corr test with a probe on the
hub (not in the tree) showed that a hypothesis applies an access one clk_q
period before the edge that starts it in the RTL, since the model applies
it after its own step of that edge. The window therefore reached to about
1.4 ns before cfg_ack at 0.908 ns, beyond the last clk_q edge ahead of
cfg_ack in most reads, so the changed hub could fail only where a sweep or
a clear ended on one of the last one or two clk_q edges before cfg_ack.
The bench read CORR_SWEEPS five times, three of them in the corr run while
the engine ran, and CORR_CTRL mostly while polling clears, and none of
those reads met such an end.

What changed
------------

Both changes are in the 2.2 bench patch (``eco/r2_2/25-bench.patch``).

- Scoreboard: a top access, that is a top register, an unmapped top
  address or the accumulator window but for a low-half read, must have
  started more than two clk_cfg periods before cfg_ack. It starts no later
  than the clk_q edge on which the acknowledge level rises, and cfg_ack
  rises on the third clk_cfg edge after that level (interface notes,
  Response times). The other accesses keep the bound of one clk_cfg
  period.
- corr run: after the clear that follows its rst_n section, the engine is
  cleared and enabled in a quiet stretch, so that the sweep starts on a
  known cycle, and CORR_SWEEPS is read 32 times with nothing else to delay
  the sweep. Read k is timed so that a sweep ends 32 - k ns after the edge
  that takes it, give or take half a clk_cfg period, and a gap of 1 to 9
  rows before each read shifts the sweep against clk_cfg. The run prints
  how many reads the sweep end overtook, that is, returned a count lower
  than the one held at cfg_ack, and fails if none did.

``make bench-read-edge-bad-2.2`` (``eco/r2_2/bench.mk``) applies the change
above to a copy of the 2.2 hub (``eco/r2_2/cases/hub_read_late.patch``),
runs the corr test at the 2.2 period and passes only when a CORR_SWEEPS
read fails against the model and the run ends in BENCH FAIL. It joins CI
and ``make signoff``.

Results
-------

Project's simulator, 2.2 RTL and bench as committed with this record:

============================================ ========================================
run                                          result
============================================ ========================================
``make bench-2.2``                           12 of 12 passed
``make bench-2.2-at-1.0``                    12 of 12 passed
``make bench-random-2.2``                    36 of 36 passed
``make bench-faults-2.2``                    33 of 33 passed
``make bench-faults-bad-2.0``                passed, 5 of 30 power-up states
``make bench-edge-bad-2.2``                  passed
``make bench-bound-bad-2.2``                 passed
``make bench-read-edge-bad-2.2``             passed, corr run failed with 26
                                             mismatches
============================================ ========================================

The corr run on the 2.2 RTL: 25 of the 32 reads were overtaken by the
sweep end at 0.908 ns and at 1.0 ns. It now ends at 44.4 us at 0.908 ns
(28.5 us before) and 46.9 us at 1.0 ns, against its watchdog of 60 us.

The twelve runs with the changed hub, at both periods:

=========================== ======================= =======================
bench                       0.908 ns                1.0 ns
=========================== ======================= =======================
2.2 bench before the change corr passes             corr passes
new scoreboard bound only   corr fails, 2 CORR_CTRL corr passes
                            polls
new reads only              corr fails, 1 read      corr fails, 1 read
both (as committed)         corr fails: 12 of the   corr fails: 9 of the
                            32 reads, 2 CORR_CTRL   32 reads
                            polls
=========================== ======================= =======================

The other eleven runs pass with the changed hub in every row. Each failed
CORR_SWEEPS read counts twice in the run's total of mismatches (26 at
0.908 ns, 18 at 1.0 ns), as a value against the model and as a read that
the model no longer knows. The first failures at 0.908 ns::

   MISMATCH t=21060800 edge 23193: read 0x0002 gave 0x00000001, model 0x00000003
   MISMATCH t=27630800 edge 30429: read 0x0002 gave 0x00000000, model 0x00000002
   MISMATCH t=33450800 edge 36839: read 0x0003 gave 0x0000000b, model 0x0000000a
   MISMATCH t=33470800 edge 36861: read of 0x0003 not predicted

With the changed hub only 10 of the 32 reads were overtaken, since it
returns the count of a later edge.

Function sign-off of the top with this bench, ``make function-top-2.2
SIGNOFF_CORES=8`` (lock, design, bench, coverage, mutants), passed all
five checks in 27.7 minutes: bench 17 of 17 with rtl_simulation_s 20.2 s
against the budget of 40 s, lines 100%, branches 99.6% (the scan_mode arm
of clk_rst, as before), mutants 28 of 30 and 20 of 20 in control logic.
The survivors are 4 and 27, those of run bench-2-2. The drawn mutants do
not include the change above, which is why its failing case stands as a
step of its own. The lane's function sign-off was not run again, since
its bench is unchanged.

Open
----

- The changed hub fails only the corr run. The registers run polls
  CORR_CTRL through one clear and passes with it at both periods.
- A clear's end is tied to the clk_q edge of the write that starts it,
  which the scoreboard also keeps open, so CORR_CTRL polls catch a late
  read only where the window of that write leaves no room, as two polls
  did at 0.908 ns.
- The lane register and accumulator low-half reads keep the bound of one
  clk_cfg period before cfg_ack; no case of theirs was examined here.
- Sign-off's gate-level runs (gatesim) were not repeated with this bench,
  so run signoff-2-2-1 stands on the bench before this change.
