nb-arrival-2: the top's nb report against flat timing, 2.0 layouts
===================================================================

On the final 2.0 layouts (lane 134bee64, top da2bdf54) the top's own nb
report read a least nb_data arrival of 32.2 ps at FF, where the flat check
of run checks-2-0-2 read 41.4 ps. Both name u_lane4/nb_data[3]. We ran,
with the scripts of commit c94c163:

.. code-block:: text

   make nb-compare-2.0

It runs the top's report (``make top-nb-arrival-2.0``), then a flat
session a corner and mode (``eco/r2_1/nb/nb_compare.tcl``) on the netlists
and parasitics that the flat check extracts, and the top's report once
more on those parasitics instead of the top's own. Results are in
``build/r2_1/nb_compare``.

Cause
-----

The two figures take the same arrival at the lane pin and differ in the
reference that they subtract. Lane 4, func mode, in ps:

====================================== ======== ======== ======== ========
part                                   FF top   FF flat  SS top   SS flat
====================================== ======== ======== ======== ========
least arrival, u_lane4/nb_data[3]      290.3    290.4    498.1    498.2
clk_smp early at u_lane4/clk_smp       114.5    114.6    192.6    192.7
lane's part of the reference           143.7    134.4    244.8    229.3
figure                                 32.2     41.4     60.7     76.1
====================================== ======== ======== ======== ========

The flat check counts from the mean early arrival of the lane's 1,769
clk_smp registers, which is also where the lane's own hold analysis starts
its -min input delay (the early arrival of its reference register, 249.1
ps against a mean of 249.0 ps at FF). The top's report has only the lane's
timing view, and takes the mean of its min and max clock tree path at the
pin's slew. Those paths match the lane's earliest and latest register
without the constraints' derates. At FF they read 137.1 and 150.3 ps,
where flat gives 130.1 ps for the earliest register at the early derate
and 157.7 ps for the latest at the late derate, which is 136.9 and 150.2
ps without them (SS: 235.4 and 254.1 against 235.2 and 254.0). Their mean,
143.7 ps, is the midpoint between the lane's early and late register means
(134.4 and 153.0 ps). The reference of the top's report therefore sits
half the lane tree's early and late spread later than the lane's own, 9.3
ps at FF and 15.5 ps at SS in lane 4 (9.3 to 9.5 and 15.5 to 15.6 ps over
the lanes), and its figure reads that much low in both modes.

The other candidates do not contribute to lane 4:

- Parasitics: the top's report on the flat check's extraction instead of
  the top's own ``5_final.spef`` gives 32.2 and 60.7 ps again. Single lane
  lines move by 0.1 ps.
- Arrival at the pin and the clock pin: equal within 0.1 ps.
- Corner: each figure is taken with its own corner's view (FF view at FF,
  SS view at SS) in both sessions.

Per lane
--------

In the other lanes the least arrival itself differs between the two
sessions, by -7.1 to +1.6 ps at FF:

===== ======== ======== ======== ======== ======== ========
lane  top pin  flat pin  driver  top fig  flat fig flat, view
===== ======== ======== ======== ======== ======== ========
0     311.3    304.2    304.2    52.4     54.5     45.2
1     335.9    337.5    333.9    70.5     81.5     72.0
2     328.7    328.7    324.6    69.7     79.0     69.6
3     308.6    304.5    304.5    45.8     51.1     41.6
4     290.3    290.4    290.0    32.2     41.4     32.1
5     335.0    332.7    332.7    76.7     83.5     74.2
6     329.9    330.0    325.2    69.6     78.9     69.5
7     295.1    295.2    294.7    36.7     46.0     36.6
===== ======== ======== ======== ======== ======== ========

The last column is the flat session's arrival less the top report's
reference, and matches the top's figure wherever the arrivals agree. The
flat session reads a lane's hierarchical pin at the top driver's output
when the top net has no other load (lanes 0, 3 and 5 above). In lane 0 the
top session puts nb_data[26] at 312.7 ps, 8.5 ps of wire after its driver
``rebuffer5927/Y`` at 304.2 ps, and flat timing itself carries that wire
to the first cell inside the lane (``u_lane0/input22/A`` at 312.8 ps). The
flat figure is therefore low by up to 8.5 ps in such lanes, which errs on
the safe side. In lane 1 the flat arrival is 1.6 ps later. We take this to
be the lane's real input net on the driver in place of the view's pin
capacitance, but did not trace it.

Fix for the 2.1 top flow
------------------------

flow/top_2_0 is frozen and stays as it is. Its figure errs on the safe
side, and 2.0 passes on either reading (least 32.2 ps against a -min of
20 ps at FF). In 2.1 the shorter spine brings the nb arrival down (N3), so
a reading 9 to 16 ps low would add delay cells on nb paths that flat
timing does not need. The nb report of flow/top_2_1 (at 9146479) still
takes the view's mean tree. The 2.1 top flow's nb report should:

- take the lane's reference at the early derate. Multiplying the view's
  mean tree by the lane's early derate (0.95) gives 136.5 ps at FF and
  232.6 ps at SS, 2.1 and 3.3 ps later than the early register mean, so
  the figure stays on the safe side by that much (39.3 and 72.9 ps in
  lane 4). The exact value is the early mean of the lane's registers from
  the signed-off lane database and parasitics at the slew of its clk_smp
  pin, which is fixed while the lane is, or a flat session as above.
- keep reading the arrival at the lane pin as the top session does, at
  the end of the top's wire.

The flat check stays the judge. For 2.1 it would read the least arrival at
the first load inside the lane, or at the top net's lane pin node, rather
than at the hierarchical pin, so that a two-pin net's wire to the lane
edge is counted.

What was not checked
--------------------

- TT was not run by ``nb-compare-2.0``. The top's report has no TT corner.
- The hierarchical pin reading was traced on lane 0's nb_data[26] alone;
  the other lanes' differences are inferred from the driver column.
- Nothing here was judged against a limit, and no file of the 2.0 flow or
  checks was changed.
