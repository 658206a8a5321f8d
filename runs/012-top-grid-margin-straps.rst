012 Top grid: margin straps and spread taps
===========================================

Run 010 left VDD_AO at 6.8% static drop against the top's share of 1.2%.
This run rebuilt the top grid on the RTL of run 010 (the pinned copy of
3075acc) and took both levels through placement again with the flow changes
listed below.

Cause
-----

Two faults were found in the voltage map of run 010 (``ir_VDD_AO.csv``,
binned by location):

* Every spine cell sat at least 12.5 mV down. Each VDD_AO tap fed the die-edge
  end of one column strap, 10 um wide and 1,350 um long, and nothing tied that
  strap to the other column straps before the spine. The five taps reached the
  spine through five straps, and the other VDD_AO column straps carried no
  current.
* One row above the parameter tables (``ROW_419``, y = 1595.2 um) was 70 to
  80 mV down from x = 800 to 2,000 um. The tables' macro grid had a halo of
  20 um, the same as the row cut, so the row's bottom rail lay on the grid's
  edge. pdngen drops the core grid's rail vias inside a macro grid, and the
  rail was fed only from its ends.

Fix
---

* **Margin straps.** The north and south margins grow from 30 to 58.8 um and
  lose their rows. Each carries three TopMetal1 straps running east-west, one
  per net, 13.6 um wide, across the whole array. The TopMetal2 column straps
  cross them and drop vias onto the strap of their own net. So every column
  strap of a net reaches every tap of that net, and no two nets cross on one
  layer.
* **Taps.** The taps stay at the die-edge ends of column straps. Each net's
  taps on an edge are now spread evenly along the array: VDD_AO three south
  and two north, VDD_AZ two south and three north, VSS five on each edge.
* **Table grid halo.** The halo drops to 10 um, inside the 20 um row cut.
* The die grows to 3010.08 x 3088.68 um (aspect 1.026) from 3010.08 x
  3031.14 um.

The following flow changes were also part of this run:

* ``scan_en`` and ``scan_mode`` get port buffers from ``insert_buffer``,
  since ``buffer_ports`` leaves out inputs under case analysis.
* Global placement is a stage of its own (``3_1_place_gp.odb``).
* The engines_off constraints now hold the clamp gates' enables low
  (``u_clamp*.g_bit*.u_gate/B``, the RTL's instance names). Before, they
  used the synthesized name of the isolation register.

Power
-----

The planned 25 mW per engine and 15 mW for the top are low. About 3,350 flops
per engine are clocked in every cycle. A vectorless estimate (``report_power``,
typical corner, activity 0.1 and 0.2, no clock tree) gave 50 and 66 mW for
the placed engine and 38 and 45 mW for the top. The top figures include
14 mW for the parameter tables, which the vectorless estimate treats as read
in every cycle. The grid is therefore judged at 75 mW per engine (300 mW on
VDD_AZ) and 30 mW on VDD_AO, and it was also run at the planned figures.
``make ir-top`` now defaults to 75 and 30 mW.

Result
------

The static drop was analysed with ``make ir-top``, fed at the taps alone.
The table below gives the worst node and its instance.

==========================  ============  ============  ============  ============
figure                      run 010       this run      this run      limit
==========================  ============  ============  ============  ============
VDD_AZ / VDD_AO power (mW)  100 / 15      100 / 15      300 / 30
VDD_AZ drop                 0.121%        0.129%        0.387%        1.2%
VDD_AO drop                 6.797%        0.563%        0.615%        1.2%
VSS drop                    1.104%        1.127%        1.267%        1.2%
worst VDD_AO and VSS node   table row     clock gate    clock gate
==========================  ============  ============  ============  ============

The worst VDD_AO and VSS nodes are now the engine clock gates of the east
column (``u_clock_gate1.u_cell``, ``u_clock_gate3.u_cell``). These are
isolated cells at the spine's edges, 4 to 8 mV below their neighbours. The
drop did not change when the cell's power was set to 0.1 uW, so the current
at that node is not the cell's own, and this run did not find where it comes
from. If the four engine clock gates are left out, the worst nodes at 300/30 mW
are::

  VDD_AO   3.72 mV   0.310%   _6289_
  VSS      7.33 mV   0.611%   u_merge.g_lane[3].g_entry[8].entry[0]

VDD_AO passes at twice the planned power with half of the top's share to
spare. VSS passes at the planned power except at the clock-gate node, and it
fails there (1.27%) at three times the planned engine power. The solver still
draws each engine's current at one node, so the VDD_AZ and VSS figures are
estimates until the engine's own current map is used.

Placement on this grid, with the RTL of run 010:

======================  ==============  ==============
figure                  engine          top
======================  ==============  ==============
setup WNS (ns)          -0.502          -0.343
setup TNS (ns)          -7.449          -0.343
hold WNS (ns)           -0.342          -0.422
standard cells          49,885          7,530
utilization             50.1%           80.3%
======================  ==============  ==============

The top's worst path is still ``in_valid`` to ``u_distributor.in_ready``.
It moved from -0.256 to -0.343 ns with the new die.

Found and fixed after this run
------------------------------

The new stage checks found 2,832 supply pins unconnected on the placed top.
These are the buffers that repair adds. ``place.tcl`` now runs
``global_connect`` after detailed placement. Run 013 is the first run with
that change.

Not run: clock tree, hold repair, global routing, scan stitching, and a drop
analysis inside the engine.
