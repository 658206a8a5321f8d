017 Both levels on commit 9e2f33d through the clock tree
========================================================

Commit 9e2f33d opens the register clock gates while their reset is held
(``enable | ~rst_n``). Both levels were rebuilt from a ``git archive`` of it
with the flow of runs 014 to 016, the engine through global route and the
top through its clock tree. The top was not routed again, because its
floorplan still has the congestion found in run 016.

Scan chains
-----------

The chains keep their lengths: 1,330, 1,330, 1,330 and 1,331 flops in the
engine (21,797, 21,944, 25,607 and 20,829 um), 619 in each of chains 16 to
18 and 202 in chain 19 at the top. The floorplan check passes on both
databases after the tree, chains and engine utilization (53.8%) included.

Results
-------

The table below gives each stage with the flow's constraints (``scan_en``
free), slow and fast corners together unless a corner is named.

==========================  ============  ============  ============  ============  ============
figure                      engine        engine        engine        top           top
                            placed        after tree    global route  placed        after tree
==========================  ============  ============  ============  ============  ============
setup WNS (ns)              +0.041        +0.158        -0.099 slow   -0.074        -1.839
setup TNS (ns)              0.000         0.000         -0.407 slow   -0.113        -3.815
hold WNS (ns)               -0.338        +0.030        +0.031 fast   (ideal)       +0.027
overflow                    -             -             0             -             -
standard cells              51,128        53,212        53,328        -             9,560
cell area (um2)             759,252       811,487       813,466       -             231,028
utilization                 50.7%         53.8%         53.9%         -             80.8%
==========================  ============  ============  ============  ============  ============

At global route the engine's fast corner has +1.691 ns of setup slack and
its slow corner +0.182 ns of hold slack. Its detailed route was not started
again for lack of time.

The trees are given in the following table (ns, placement parasitics).

==================================  ==============  ==============  ==============
figure                              engine clk      top clk         top ring_clk
==================================  ==============  ==============  ==============
insertion delay, slow (mean)        2.213           4.870           2.367
spread at registers, slow           0.422           0.493           0.190
insertion delay, fast (mean)        1.064           2.300           1.434
spread at registers, fast           0.275           0.323           0.109
engine pins and insertion, slow     -               4.758           -
engine pins and insertion, fast     -               2.403           -
port registers off the mean, slow   0.079           0.201           0.138
port registers off the mean, fast   0.108           0.123           0.081
==================================  ==============  ==============  ==============

The engine views of this run give a ``max_clock_tree_path`` of 2.216,
1.145 and 1.535 ns and a ``min_clock_tree_path`` of 1.791, 0.880 and
1.205 ns at the slow, fast and typical corners.

The top's worst paths after the tree end on the merge's clock gates, now
from ``out_ready``::

  u_merge.u_gate_skid.u_cell/GATE   9.67   11.51   -1.84 (VIOLATED)   from out_ready
  u_merge.u_gate_out.u_cell/GATE    9.90   11.67   -1.78 (VIOLATED)
  scan_out[12] (output)             9.16    9.26   -0.11 (VIOLATED)

``out_ready`` arrives 3.6 ns into the period and reaches the gates'
enables through logic, while the gates' clock is about 1.7 ns ahead of the
registers. The enable of these two gates cannot take ``out_ready``
combinationally at this budget: it needs a register between the port and
the gate, or the merge's output registers ungated. ``scan_out[12]`` to
``[14]`` carry engine 3's chain outputs through its clamps to the west
edge, 0.04 to 0.11 ns over the 2.9 ns budget that functional mode gives
them.

Not run: the top's global route, both detailed routes, and the IR drop
with the trees.
