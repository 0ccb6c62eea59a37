Top clock tree and route, run 2
===============================

The second run of panaca_dfe from the floorplan to the GDS, on the lane
that was routed again after its M5 pins moved clear of its supply straps.
Two changes of the top's own came with it: scan_clk now reaches the clk_h
and clk_q root multiplexers with the lag of the divider's gate, and the
final stage reads the constraints again on extracted wires.

Lane pins
---------

In the first route, 21 markers stood at xi_data[38] and xi_data[40] of every
lane, which lay 0.032 um beside the lane's M4 supply strap at x = 11.048 um.
The lane now keeps its M5 pins 0.1 um clear of the strap pairs (xi_data[38]
moved from x = 10.992 to 11.472 um), and the top's detailed route closes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Shift balance
-------------

In shift scan_clk entered all three root multiplexers directly, while in
func clk_h and clk_q pass the divider's gate and buffer first. Trees built
and delayed for func therefore left the clk_h and clk_q registers about
70 ps early in shift, and the port budgets of shift, which count from the
register nearest the mean latency, then depended on which group that
register fell in. On extracted wires the ADC inputs missed hold in shift by
5 ps at FF, where the estimates had shown 11 ps to spare. Three buffers ahead
of the scan input of each divided multiplexer now give scan_clk the same lag:

.. code-block:: text

   LATENCY clk_h root behind clk_smp: 77.0 ps in func, 69.0 ps in shift with 3 delay buffers (-10.3 ps before)
   LATENCY clk_q root behind clk_smp: 82.2 ps in func, 74.4 ps in shift with 3 delay buffers (-4.9 ps before)

The lanes then see in shift the same clock offsets as in func.

Figures
-------

================================ ============== ==============
figure                           route 1        route 2
================================ ============== ==============
placement setup WNS (SS, ideal)  +86.6 ps       +108.1 ps
detailed route violations        21             0
SS func hold (extracted)         +37.2 ps       +33.6 ps
FF func hold (extracted)         +12.3 ps       +11.6 ps
FF shift hold (extracted)        +12.3 ps       +11.6 ps
farthest lane clk_smp pin (SS)   \-             233.3 ps
cells                            23,557         24,563
cell area                        2,621 um2      2,699 um2
hold buffers                     4,119          4,109
================================ ============== ==============

The lane pin arrivals are now read on extracted wires at the final stage:
222.1 to 233.3 ps for clk_smp at SS, 293.6 to 305.9 ps for clk_h and 296.8
to 309.0 ps for clk_q. The flat clock report of both levels gives skew of
at most 29.9 ps, insertion at lane registers of 504.8 ps for clk_smp and
531.6 ps for the divided clocks, and at most 39.0 ps between launch and
capture clocks at crossing registers, all at SS.

Repairs on global routes added 3,964 buffers on 3,176 nets, most of them
nets over the lanes that the repair holds to sharper edges.

Not checked
-----------

- The project's flat timing still misses hold inside every lane (FF func
  -22.0 ps, 573 ends; FF shift -21.8 ps), on paths from lane clk_smp
  registers into lane clk_h and clk_q registers. The lane's constraints
  create its clocks at its pins without the 70 ps (SS) and 40 ps (FF) by
  which the divided clocks follow clk_smp there, so its hold repair never
  sees these paths.
