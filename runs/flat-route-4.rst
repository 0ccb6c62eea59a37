Flat timing with the lane outline fixed, run 4
==============================================

The lane of run lane-route-7 (outline fixed at the specification's, shift
timed per clock pin, hold margins 10 and 9 ps) and the top routed on it
(top-route-5), timed flat. Flat timing, clocks, ratio and size passed, with
+11.3 ps of hold at FF, but the lag check failed at every corner: the
divided clocks now reached the lane pins 3 to 5 ps later than in run
flat-route-3, beyond the range that the lane's constraints gave.

.. code-block:: text

   FAIL SS func clk_h: flat lag 22.5 to 118.3 ps (mean 69.2), constraints 11.8 to 113.8 ps
   FAIL FF func clk_h: flat lag 11.0 to 69.6 ps (mean 39.3), constraints 2.5 to 66.5 ps

Over runs flat-route-1 to flat-route-4 the mean lag at SS in func moved
between 62.8 and 69.2 ps for clk_h and between 61.3 and 70.0 ps for clk_q.
The top's clock structure did not change between them; its trees follow
each new lane view and each route differs. A lag taken from one run does
not hold for the next.

Fix
---

The lane's constraints take the mean lag over the four runs and a range
that covers the late and early lag of every lane in all of them, plus
2 ps (specification, Clock distribution). At FF in func the range grows
from 32 to 37 ps, and in shift, which now has a range of its own, it is
43 ps.
