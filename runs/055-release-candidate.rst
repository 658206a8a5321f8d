055 Release candidate with drivers sized for the fill
=====================================================

This candidate of release 1.1 is one ``make signoff`` from a clean clone of
commit 615dc1b, command version 1.6d::

    make signoff SIGNOFF_RECORD=--record

It carries the ECO of run 054, which sizes drivers for the fill's load,
the third engine round and the larger Metal2 and Metal3 fill boxes. It
started at 09:42 and ended at 12:02 (8,440 s). The engine's build to its
filled GDS took 3,549 s on 14 threads and the top's 2,725 s. 27 of its 28
steps passed. The floorplan check failed on the engine's utilization,
54.1% against 52% with 2 points of tolerance, so this candidate is not
released.

Engine
------

``SIGNOFF PASS azp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. DRC passed 590 rules with 0 markers on the GDS
with its fill, and LVS compared 189,740 instances, 53,523 nets and 170
ports with no fault. The ECO rounds are given in the following table.

=============  ==========  =========  =========  ======  =========
round          setup       hold slow  hold fast  slew    antenna
=============  ==========  =========  =========  ======  =========
before         -0.533 ns   0.174 ns   0.034 ns   0       0
1              +0.328 ns   0.166 ns   0.037 ns   0       25 nets
2              +0.326 ns   0.167 ns   0.034 ns   0       2 nets
3              +0.326 ns   0.166 ns   0.038 ns   0       0
=============  ==========  =========  =========  ======  =========

The first round sized 295 cells for the fill's load and routed 1,226 nets
again. The third, without the sizing, put diodes on the two antenna nets
and routed two nets again. The figures are given in the following table
beside those of release 1.0 and of run 053.

==============================  ============  ============  ============
figure                          run 050       run 053       run 055
==============================  ============  ============  ============
setup, slow, RC max             +0.175 ns     +0.294 ns     +0.330 ns
hold, fast, RC min              +0.032 ns     +0.034 ns     +0.038 ns
power at the workload           6.85 mW       6.88 mW       6.88 mW
static drop, own share (VDD)    0.013%        0.0135%       0.0113%
cell area                       813,597 um2   813,657 um2   816,005 um2
utilization, floorplan check    54.0%         54.0%         54.1%
==============================  ============  ============  ============

The sizing added 2,348 um2 of cell area over run 053, and the utilization
went from 53.96% to 54.10%, over the 54% that the floorplan check allows.
Of that area, 1,770 um2 come from ``sg13g2_buf_1`` cells turned into
``sg13g2_buf_4`` (233 fewer ``sg13g2_buf_1``, 243 more ``sg13g2_buf_4``),
223 um2 from 41 more antenna diodes after the wider rerouting, and the rest
from flops and gates at drive 2 and from repair to the larger margin. The
engine's die is at its outline goal, so the engine cannot grow.

Top
---

``SIGNOFF PASS azp_top: 30 passed; not applicable: frozen, rebuilt,
faults, record``. LVS compared 177,326 instances, 10,537 nets and 171 ports.
The four ECO rounds took setup from -1.311 ns after the first round (hold
-0.258 ns, six slew and three capacitance misses, 15 antenna nets) to
+0.374 ns, +0.476 ns and +0.476 ns, with fast hold +0.035 ns and no
antenna net left. The top's figures are given in the following table.

==============================  ============  ============  ============
figure                          run 050       run 053       run 055
==============================  ============  ============  ============
setup, slow, RC max             +0.080 ns     +0.304 ns     +0.476 ns
hold, fast, RC min              +0.032 ns     +0.028 ns     +0.035 ns
power at the workload           39.42 mW      39.57 mW      39.69 mW
combined drop VDD_AO / VDD_AZ   0.113/0.085%  0.111/0.086%  0.119/0.083%
cell area                       235,968 um2   not recorded  240,593 um2
==============================  ============  ============  ============

Own checks
----------

Every own check passed but the floorplan check. Flat timing without fill
gives setup +0.417 ns and hold +0.035 ns, into the engines +0.720 ns and
out of them +1.310 ns. The combined drop at 1.25 times the power is 0.119%
on VDD_AO, 0.083% on VDD_AZ and 0.152% on VSS. The UPF check passed 119 of
119 items, with some clamps now ``sg13g2_and2_2``. The scan, BIST, BIST
guard, four-state and hand-off read-back runs passed, each with its bad
input, and so did the strict antenna deck on the top (2,166 s).

With both levels' fill taken as a grounded net, ``make fill-timing`` gave
the figures in the following table.

=============================  ===========  ===========  ==========
figure                         no fill      fill         floor
=============================  ===========  ===========  ==========
flat setup, slow               +0.417 ns    +0.269 ns    +0.080 ns
flat hold, fast                +0.035 ns    +0.035 ns    0
engine alone, setup, slow      +0.330 ns    +0.255 ns    +0.175 ns
engine alone, hold, fast       +0.038 ns    +0.039 ns    0
=============================  ===========  ===========  ==========

With the fill the flat run counts no slew or capacitance miss, and the path
out of the engines has +0.969 ns. The decap cells hold 1.236 nF in each
engine and 1.775 nF in the top, so VDD_AZ gains 4.95 nF and VDD_AO
1.78 nF, a little less than in run 053 because the ECO took more decap
cells out beside the sized cells.

By the fill script's measure, the engine's Metal2 is 37.0% and its Metal3
37.7%, and the top's Metal2 37.6% and Metal3 38.1%.

Density, extra rules and release
--------------------------------

These ran on the same layouts beside one another, each in a run of its own.
The engine's density run (``make density-engine`` with three jobs, 595 s)
missed TM2.c alone, TopMetal2's global minimum, which the top's straps meet
over the engine. Its global densities are Activ 39.18%, GatPoly 22.53%,
Metal1 41.90%, Metal2 36.97%, Metal3 37.72%, Metal4 42.67%, Metal5 53.46%
and TopMetal1 40.39%. The top's run, which reads the engines' shapes,
passed every rule: Activ 37.51%, Metal1 40.25%, Metal2 37.60%, Metal3
38.08%, Metal4 41.51%, Metal5 49.71%, TopMetal1 41.52% and TopMetal2
41.25%, with no 800 um window under a minimum or over a maximum.

The kit's extra DRC rules failed in the engine (``make drc-extra-engine``
with three jobs, 1,593 s): 8 markers of M2Fil.a1 (minimum width 1.00 um)
and 8 of M2Fil.b (minimum space 0.42 um), each pair at one point, such as
(970, 695) and (1280, 875), on the 5 um grid of the coarse fill boxes. With
4.0 um boxes, each kept 0.5 um from the next piece, the keep-outs tile the
pitch exactly, and where the boxes of two diagonal cells are missing the
pieces in them touch at a corner, which the fill script's own width and
space filter does not see. The top's run (``make drc-extra-top``, 1,502 s)
failed the same two rules at two points of the top's own fill, (660, 1460)
and (1690, 1555). Commit 5ac9468 narrows the boxes to 3.9 um.

``signoff run --release`` failed at the engine only on mutants, 24 of 30
of the full draw, and at the top only on ``levels``, which reads that
verdict, as on release 1.0.
