nb-arrival-1: least nb_data arrival at the lane pins, 1.2 layouts
==================================================================

Run with ``make nb-arrival-1.2`` (script eco/r2_0/nb/nb_arrival.tcl) at
commit c8c572f with the changes of the next commit, on the release 1.2
layouts that ``make lane-eco-1.2 top-1.2`` builds. Each session times the
whole design flat (both extracted netlists, the top's constraints, one
corner) and reports, for every lane, the least arrival of nb_data and
nb_valid at its pins after the mean early clock arrival at its registers.
That mean is the reference from which the lane's input delays count.

The lane trial at 0.908 ns missed FF hold by 16.4 ps on 57 nb_data and
nb_valid endpoints into the estimator capture, because its constraints
let these inputs arrive at 0 ps. The figure below replaces that
assumption with a measured one, less the changes that 2.0 brings.

Least figure over the eight lanes, in ps:

====== ====== ====== ==================
corner func   shift  lane and pin (func)
====== ====== ====== ==================
SS     72.4   74.5   u_lane4/nb_data[7]
TT     52.9   54.5   u_lane4/nb_data[2]
FF     40.7   42.0   u_lane4/nb_data[2]
====== ====== ====== ==================

Per lane at FF in func (ps): 62.5, 55.8, 86.8, 59.9, 40.7, 80.8, 80.4 and
50.7 for lanes 0 to 7. Lanes 4 and 7 read least.

In shift the mean takes every register that scan_clk reaches, those behind
the clk_h and clk_q pins too, which arrive later. The figure is therefore
a few ps below the lane's own reference, which is on the safe side.

From this, both 2.0 lane constraints give nb_data and nb_valid a -min of
40 ps at SS, 28 ps at TT and 20 ps at FF: the least figure less the
earlier launch of the shorter 2.0 clk_smp tree at the top (about 9 ps at
FF, scaled by corner) and a margin of 10 ps at FF. The 2.0 layouts must
give at least these figures in the project's lag check. Nothing in this
run was judged against a limit.
