008 Top grid static drop
========================

The top grid was analysed on the placed top of run 007 with the estimated
power: 25 mW drawn by each engine on VDD_AZ (100 mW in all) as the macro's
own power, and 15 mW of VDD_AO spread over the top's cells and tables by
area. Each net is fed only at its TopMetal2 taps (five VDD_AO, five VDD_AZ,
ten VSS, on the north and south edges); ``make ir-top``.

Grid
----

Over each engine column the top draws TopMetal2 straps north-south above the
engine's TopMetal1 supply pins, with vias every 10 um along them, and VDD_AO
straps in the gaps. The engine's width is set so that both columns share the
strap pitch (run 006), and the core grid's TopMetal1 continues every column
strap across the spine, under the spine's east-west TopMetal2 straps.

Three faults were found and fixed on the way: the engines' VDD pins were
first joined to VDD_AO, because the first matching global-connect rule wins;
pdngen placed no vias on the engines' pins, which the abstract obstructs on
TopMetal1; and ``-extend_to_boundary`` on the TopMetal1 straps made block
pins at the die edge, which fed the nets from places other than the taps.
The floorplan check caught the last one (``top supply taps``).

Result
------

======  ==========  ==========  ==========
net     worst (mV)  worst (%)   limit (%)
======  ==========  ==========  ==========
VDD_AZ        1.45       0.121         1.2
VDD_AO      117.34       9.779         1.2
VSS          13.05       1.087         1.2
======  ==========  ==========  ==========

VDD_AZ and VSS are within the top's share of 1.2%. The solver draws a macro's
current at one node of the instance, so the VDD_AZ figure does not show the
current spread along the engine's pins, and it is an estimate. VDD_AO fails:
nearly every top cell sits more than 10 mV down, the worst (117 mV) above the
east parameter table. Its five taps feed only the gap straps over the engine
columns, which reach the spine through a few vias at their ends, and no
TopMetal2 strap of VDD_AO reaches the spine from a tap directly. The next step
is VDD_AO taps on straps of their own in the west band and east margin, and
east-west VDD_AO straps in the north and south margins, which the plan calls
for and this grid does not yet have.
