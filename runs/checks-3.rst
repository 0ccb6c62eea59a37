Checks run 3
============

Every project check and failing case on the release 1.1 layouts (the lane
of run lane-eco-1 and the checked copy of the top of run top-route-7),
``make check-1.1-layouts`` and then the top's endpoint steps on the
database of run top-signoff-6. Each record in build/r1_1/checks/records
opens with the checksum of every database, view and constraint file that
the check read. The lane database read was
build/r1_1/dfe_lane/pnr/5_final.odb (sha256 11712c15ac67), the top's
build/r1_1/panaca_dfe/pnr/5_final.odb (7ebef015e524). All 27 steps
passed. The run took 11 minutes 34 seconds, and the two endpoint steps
3 minutes 51 seconds.

.. code-block:: text

   PHASE PASS   (wall time 8 min 15 s for 6 targets, 4 jobs)
   XPROP PASS
   SCAN PASS    scan flops in the lane: 2710 in 1.1, 2570 in 1.0
   PASS register-bus arcs: 44 pins, no new related clock (pins by clock: clk_h 12, clk_q 44)
   PASS panaca_dfe func SS setup at flops and SRAMs: 71.9 ps
   PASS FF shift hold: worst 10.6 ps, total 0.0 ps, 0 failing endpoints

============================================ ================= ================
figure                                       release 1.0       release 1.1
============================================ ================= ================
flat setup, SS func and FF func              -0.0, +142.0 ps   -0.0, +142.6 ps
flat hold, SS and FF                         +33.5, +10.6 ps   +33.5, +10.6 ps
top setup at flops and SRAMs, SS func        +71.9 ps          +71.9 ps
clk_smp skew and insertion, SS               29.7, 510.9 ps    37.8, 523.6 ps
clk_h and clk_q insertion, SS                504.5 ps          498.7, 521.8 ps
largest crossing difference, SS              37.3 ps           37.3 ps
lane SLVT share                              11.7%             11.3%
lane scan flops, all on chains               2,570             2,710
timed phase runs                             about 70 min,     8 min 15 s,
                                             one after another 4 jobs
============================================ ================= ================

- Phase: a leaf of clk_smp, clk_h, clk_q and of both gated branches (the
  estimator gate and the log gate) in all eight lanes, on the RTL and on
  the final netlists with SS and FF delays. The gated branches are judged
  against their parent tree from the fourth parent edge after power-up,
  because both lane gate enables are unknown until the lane's reset
  synchronizers flush, on the 1.0 lane too.
- The four-state check reads LANE_INFO revision 1, SAT_COUNT 0 and
  SAT_FLAGS 0 in every lane after every reset. On the 1.0 lane it fails, as
  it must.
- reg_wdata[31:29], unread in 1.0, take the clk_q arcs of the rest of
  their bus in the 1.1 views, which the register-bus check allows and
  notes. A clk_smp arc on reg_wdata[5] fails it (regbus-arcs-bad-1.1).
- The size check's failing case skips the spare cells, which are held
  against optimization and cannot be swapped.
- Not run: the timed phase runs start from random states only and do not
  simulate scan mode.
