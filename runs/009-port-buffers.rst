009 Port buffers at both levels
===============================

Run 007 showed ports driving their whole nets from the pin: ``out_ready``
reached the merge's enable tree through 0.37 pF of wire. ``buffer_ports`` was
added to the placement stage after global placement, ahead of repair_design,
and both levels were rebuilt from the pinned RTL (engine, its views, then the
top). The engine's timing repair and the grids are as in runs 006 and 008.

Result
------

==========================  ==========  ==========  ==========  ==========
figure                      engine 006  engine 009  top 007     top 009
==========================  ==========  ==========  ==========  ==========
setup WNS (ns)              -0.321      -0.296      -0.813      -0.500
setup TNS (ns)              -3.146      -3.148      -48.704     -18.680
hold WNS (ns)               -0.399      -0.399      -0.251      -0.251
standard cells              55,249      55,428      11,368      11,206
cell area (um2)             792,572     794,274     213,341     208,351
utilization (spec basis)    50.3%       50.4%       82.5%       82.4%
==========================  ==========  ==========  ==========  ==========

The engine meets the -0.36 ns placement target; the top misses it by 0.14 ns.
The top's utilization counts the four engines as macros and is not a target.
The worst top paths::

  in_valid   -> u_distributor.in_ready$_DFF_PN0_    -0.500 (VIOLATED)
  out_ready  -> u_merge.beat[5]$_DFFE_PN0P_         -0.420 (VIOLATED)

Both are link handshakes that enter a register's next state in the cycle they
arrive after 2.9 ns (west) or 3.6 ns (east) of outside delay. The RTL fix is
a registered ready on each link (skid buffer), which the plan's pin registers
imply.

The static drop on the rebuilt top, as in run 008::

  VDD_AZ           1.45      0.121        1.2
  VDD_AO         107.49      8.957        1.2
  VSS             13.05      1.087        1.2

Floorplan check
---------------

``make floorplan-check`` passes every item on these databases (engine
utilization 50.4% against 52 +- 2, keep-out empty, pin sides, macro
orientations, grid layers, 5/5/10 taps). Scan chains are not stitched, so
their count is not judged. ``make floorplan-check-bad`` turns the engine's
SRAMs to MX in a copy and the check fails on it, as it must::

  FAIL  engine SRAM orientation          u_store/g_bank\[0\].u_sram/u_macro is MX; R0 puts its pins toward the logic
  Floorplan check: 4 failed

``signoff run --early`` on both placed databases passes sdc, constrained and
exceptions (SIGNOFF PARTIAL).

Not run: clock tree, hold repair, global routing, scan stitching. Hold is read
with ideal clocks. ``scan_en`` and ``scan_mode`` get no port buffer, because
buffer_ports skips inputs under case analysis.
