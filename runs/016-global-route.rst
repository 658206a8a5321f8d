016 Global route, engine views and the engine's detailed route
================================================================

The new stage ``5_1_grt`` (``flow/scripts/global_route.tcl``) routes the
databases of run 015 globally with the platform's adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5, tracks at 0.48 and
0.42 um), repairs on global-route parasitics with incremental routing, and
reports setup and hold at each corner (``reports/5_1_grt.rpt``).

Engine
------

The first global route, without repair, read 0.70 ns worse than the
placement estimate after the tree. The worst paths were the FFT twiddle and
detect multipliers, with ``sg13g2_buf_1`` fan-out buffers at 0.4 to 0.5 ns
each and 0.22 ns of clock skew between launch and capture::

  u_fft2/out_real[15] -> u_detect/real_low_partial[21]          -0.646 (VIOLATED)
  u_fft2/...twiddle_difference[11] -> ...u_twiddle/common_low[22]  -0.295 (VIOLATED, after repair)

Repair on global-route parasitics with 100 iterations stopped at -0.39 ns,
and at -0.30 ns with the 0.4 ns margin after the tree. With 500 iterations
(``GRT_REPAIR_ITERATIONS``) it reached the figures below.

==========================  ============  ============  ============  ============
engine at global route      no repair     100 iter.     500 iter.     final tree
==========================  ============  ============  ============  ============
setup WNS, slow (ns)        -0.701        -0.393        -0.029        -0.008
setup TNS, slow (ns)        -34.617       -6.622        -0.038        -0.008
hold WNS, slow (ns)         +0.090        +0.179        +0.180        +0.201
setup WNS, fast (ns)        +1.585        +1.585        +1.578        +1.596
hold WNS, fast (ns)         -0.046        +0.039        +0.048        +0.040
overflow                    0             0             0             0
==========================  ============  ============  ============  ============

The last column is the tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (run
015); the others have the ``sg13g2_buf_16`` tree. Global route takes 19 s
and the whole stage about 2 minutes at 8 threads. The final congestion
report::

  Metal2          126315         68097           53.91%             0 /  0 /  0
  Metal3          254803        112128           44.01%             0 /  0 /  0
  Metal4          307549         62613           20.36%             0 /  0 /  0
  Metal5          374427         29496            7.88%             0 /  0 /  0
  Total          1063094        272334           25.62%             0 /  0 /  0

The engine then has 53,241 cells (811,472 um2) at 53.8% utilization, no
overflow, and setup and hold within 0.1 ns at both corners, so its detailed
route was started (below).

Top
---

The top's first global route left 4,118 gcells over capacity, almost all of
them short of vertical tracks (40,982 units of vertical overflow against
259 horizontal). They lie where nets cross the row of the two parameter
tables in the middle of the spine (y = 1,485 to 1,603 um): beside the west
end of the first table, in the 20 um gap between the tables, and over and
beside the second. The table below gives the overflow in 200 x 100 um tiles
(lower left corner).

==================  ==================  ==========
x (um)              y (um)              overflow
==================  ==================  ==========
1,400               1,500               7,962
600                 1,400               5,962
1,200               1,500               3,521
1,000               1,500               3,291
1,800               1,600               2,243
2,000               1,400               1,895
==================  ==================  ==========

Lower adjustments on Metal2 and Metal3 barely changed it: 0.3, 0.3, 0.15,
0.15 left 3,577 gcells over capacity and 0.5, 0.4, 0.1, 0.1 left 3,763, so
the shortage is the floorplan's and not the derating's. The router cleared
the overflow only after 50 and then 27 more rip-up iterations (9 to
12 minutes), at a total usage of 19%, by long detours::

  worst slack max -22.918        (before repair, flow constraints, both corners)
  RSZ-0034 Found 106 slew violations.  RSZ-0036 Found 98 capacitance violations.
  0* | ... |   -3.604 | ... | 99 | u_param_table.g_table[0].u_sram.u_macro/A_ADDR[6]

Setup repair then reported no iteration in six minutes and was stopped, so
the top has no timing figure at global route. The tables need vertical
channels through their row, for example a gap of a few hundred micrometres
between them or a place at the ends of the spine, before the top is routed
again. The specification places them side by side in the middle of the
spine, so this is a floorplan change for review.

Engine views
------------

The engine's LEF and its slow, fast and typical Liberty views are written
from ``4_1_cts`` (``ABSTRACT_STAGE``), each corner in an openroad session
of its own, from the functional and port constraints without the
environment file, so no driving cell enters the arcs. With the tree
built, the views carry the engine's insertion delay from its clock pin to
its earliest and latest register, which the top's tree builder reads. The
figures below are those of the tree of ``sg13g2_buf_16`` (ns):

======  ====================  ====================  =================
corner  max_clock_tree_path   min_clock_tree_path   clk capacitance
======  ====================  ====================  =================
slow    2.197                 1.740                 0.192 pF
fast    1.218                 0.885                 0.197 pF
typ     1.572                 1.189                 0.194 pF
======  ====================  ====================  =================

CI still writes the views from global placement (``3_1_place_gp``), where
the clock is ideal.

Detailed route of the engine
----------------------------

The engine's detailed route (``flow/scripts/detail_route.tcl``: fillers
``sg13g2_fill_1`` and ``sg13g2_fill_2`` without decap, then
``detailed_route``) was started in the background at 8 threads on the
final global route and stopped after 34 minutes, in its fourth iteration,
when the RTL of commit 9e2f33d had to be rebuilt (run 017). The table below
gives its progress.

==================  ============  ============  ==============================
step                elapsed       violations    most frequent
==================  ============  ============  ==============================
pin access          4 min 13 s    -             -
iteration 0         8 min 54 s    14,412        Metal2 spacing and shorts
iteration 1         10 min 7 s    6,590         Metal2
iteration 2         8 min 32 s    6,020         Metal2 (2,201 spacing, 2,617 shorts)
==================  ============  ============  ==============================

Four fifths of the violations left after iteration 2 are on Metal2, and
iteration 2 removed only 9% of them. Whether the route converges is not
known. The next attempt should be given an hour, with a larger Metal2
adjustment at global route as the first alternative.

Not run
-------

Antenna repair, filler-aware checks, extraction and sign-off timing, the
floorplan check on routed databases (it reads placed layouts only), and
the static drop of either level with the tree in place.
