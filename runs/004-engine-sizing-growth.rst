004 Engine sizing growth
========================

Run 003 came out at 48.7% utilization on the specification's basis, below
the 52% target by more than the floorplan check allows, because the sizing
assumed 12% growth from synthesis and scan to the final layout while repair
to placement added 4.3%.

Fix
---

``REPAIR_GROWTH`` was lowered from 1.12 to 1.08 in the Makefile's floorplan
settings, so the placed engine lands near 50% and the clock tree and hold
buffers can take it to about 52%. The floorplan check holds the placed
utilization to 52% with a tolerance of 2 points. The engine RTL was the
working tree as edited after 4a96a33 (not pinned; the following runs pin it)::

  standard cells, synthesized              678428 um2
  scan growth                               76408 um2 (5264 flops)
  repair and tree growth                     1.08
  core                                1326.24 x 1326.78 um
  utilization                        50.4 %
  setup WNS                        -0.954 ns

======================  ==============  ==============
figure                  run 003         this run
======================  ==============  ==============
core (um)               1344 x 1346     1326 x 1327
placed cells            54,430          54,756
cell area (um2)         782,563         787,000
utilization             48.7%           50.4%
setup WNS (ns)          -1.146          -0.954
setup TNS (ns)          -27.4           -15.2
======================  ==============  ==============

The slack moved with the RTL as much as with the floorplan, so the two runs
are not a comparison of the sizing alone. The worst path is again in
``u_deramp`` (-0.954 ns), then ``u_correction`` (-0.727 ns).
