002 Engine first placement
==========================

The netlist of run 001 was floorplanned, scan-replaced (5,627 scan flops, none
left plain), given its grid and placed with timing-driven global placement,
repair_design and detailed placement. Timing is at the slow and fast corners
with 5% OCV, 0.2 ns setup uncertainty and ideal clocks, from the func-mode
constraints, on placement parasitics.

Cause
-----

After repair_design the engine misses the 7.142 ns period by 14.3 ns. The
worst path runs from ``u_deramp/u_oscillator/theta[7]`` through the sine
table to ``table_mirror[7]``, 20.8 ns of logic in one cycle; the correction
oscillator has the same path. Beyond the oscillators, the FFTs, the store,
the input stage and the overlap buffer miss by 2 to 3 ns::

  setup WNS                       -14.272 ns
  setup TNS                     -1371.883 ns
  hold WNS                         -0.427 ns
  u_deramp/u_oscillator/table_mirror[7]$_DFF_PN0_/D   6.55   20.82  -14.27 (VIOLATED)

======================  ==========  =========  ==========
unit                    worst (ns)    failing   endpoints
======================  ==========  =========  ==========
u_deramp                   -14.272         50       1,388
u_correction               -13.947        202       1,458
u_overlap_buffer            -3.053         17       2,198
u_fft2                      -2.995        180       1,730
u_input_stage               -2.627        120         298
u_store                     -2.594         58         508
u_fft1                      -2.060        134       1,742
u_reorder                   -1.398         32       1,666
u_detect                    -0.397          6         330
u_bin_reader                -0.236         10          48
======================  ==========  =========  ==========

Fix
---

repair_timing made no visible progress after several minutes and was
stopped. A probe of 20 iterations from the repaired database took 136 s and
reached -12.648 ns (830 failing endpoints down to 325), so the flow now bounds
repair_timing by ``REPAIR_ITERATIONS`` (100). The paths above need pipeline
stages in the RTL: timing repair cannot recover a 14 ns miss.

======================  =============  ==================
figure                  repair_design  20 repair iterations
======================  =============  ==================
setup WNS (ns)          -14.272        -12.648
setup TNS (ns)          -1371.9        -569.3
failing endpoints       830            325
standard cells          79,045         not recorded
cell area (um2)         1,024,733      not recorded
utilization             49.0%          not recorded
======================  =============  ==================

Hold (-0.427 ns) is read with ideal clocks before any hold repair and is not
a finding yet.
