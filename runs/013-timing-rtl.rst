013 Both levels on commit e598447
=================================

The RTL timing fixes of commit e598447 register the deramp operands a cycle
ahead, move the FFT's -j product to the stage before, drive ``in_ready``
from registered state and add an output skid to the merge. Both levels were
rebuilt from a ``git archive`` of that commit (``ENGINE_FILES`` and
``TOP_FILES``), with the flow and grid of run 012 and ``global_connect``
after repair. Timing is read after placement at the slow and fast corners,
with scan flops, clock gates, 5% OCV and the 0.2 ns setup uncertainty, with
ideal clocks and estimated placement parasitics.

Result
------

Both levels now meet the -0.36 ns placement target with positive setup
slack. Repair works to a margin of 0.05 ns.

==========================  ============  ============  ============  ============
figure                      engine 012    engine 013    top 012       top 013
==========================  ============  ============  ============  ============
setup WNS (ns)              -0.502        +0.052        -0.343        +0.009
setup TNS (ns)              -7.449        0.000         -0.343        0.000
hold WNS (ns)               -0.342        -0.360        -0.422        -0.193
hold TNS (ns)               -17.643       -18.265       -9.453        -6.476
standard cells              49,885        49,965        7,530         7,553
cell area (um2)             749,102       750,708       178,250       183,100
utilization                 50.1%         50.2%         80.3%         80.3%
die (um)                    1360 x 1285   1360 x 1285   3010 x 3089   3010 x 3089
==========================  ============  ============  ============  ============

The worst setup paths are spread over the units rather than held in one::

  u_fft2/out_imag[15] -> u_detect/imag_low_partial[21]              0.052 (MET)
  u_fft1/g_stage[1].result_real[1] -> ...u_twiddle/imag_term_low[21] 0.056 (MET)
  top: u_power_seq                                                   0.009 (MET)

Every engine unit now has its worst slack between +0.05 and +0.08 ns, apart
from the store, reorder, input stage and bin reader, which have more. Hold is
read with ideal clocks and is repaired only after the tree.

The static drop of the top grid at 75 mW per engine and 30 mW on VDD_AO
(``make ir-top``)::

  VDD_AZ           4.65      0.387        1.2  u_engine3
  VDD_AO           3.10      0.258        1.2  _6851_
  VSS             13.33      1.111        1.2  u_clock_gate1.u_cell

Without the four engine clock gates the worst VSS node is 10.77 mV (0.897%),
at ``u_clamp0.g_bit[5].u_gate``. The worst VSS nodes lie beside the engines'
pin edges, where the solver draws each engine's whole current at one node.

Checks
------

``make floorplan-check`` passes every item (engine utilization 50.2%, keep-out
empty, pin sides, macro orientations, grid layers, 5/5/10 taps). The scan
chains are not stitched and are not judged.

The CI targets were run from an empty build folder on the same commit, at 8
threads, while the runs above shared the machine. The table below gives
their durations.

====================  ============  ==================================================
target                duration      result
====================  ============  ==================================================
ci-flow-engine        230 s         stage checks pass on ``3_1_place_gp.odb``
ci-top-netlist        47 s          top netlist against views of the engine at GP
ci-floorplan          66 s          top to GP, its stage checks, floorplan check pass
====================  ============  ==================================================

``signoff run --early`` took 43 s on the engine's GP database and 14 s on the
top's netlist, and both gave SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passed. The top run read the engine views from ``build/`` as its
configuration names them. Those views were absent in that run, so paths
through the engines were not judged.

The stage checks were also run on inputs that must fail, and each failed
with the expected item: a constraint on a pin that does not exist
(``constraint objects``), the port constraints left out (85 unconstrained
endpoints), a parameter SRAM moved onto the other (``macros``), and a cell's
supply pin disconnected (``supply pins``).

Not run: clock tree, hold repair, global routing, scan stitching, and drop
analysis inside the engine. The engine's views for the top come from its
placed database, so they have ideal clocks.
