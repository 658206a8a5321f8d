034 Engine to GDS and its whole sign-off run
============================================

The engine of run 033 (RTL 59f942d, pin groups at the ends of the south
edge) was routed, repaired by ECO on the routed database, written to GDS and
given three whole ``signoff run`` passes. Each pass found faults that the
flow then fixed.

Detailed route
--------------

The router (8 threads, fillers placed after routing) converged where the
route of run 016 had been stopped: most of the Metal2 violations went in the
third and fourth passes, and the last few took stubborn-tile passes of up to
20 minutes and 14 GB each. The table below gives the passes.

==================  ============  ================================
pass                violations    note
==================  ============  ================================
0                   14,400        mostly Metal2 spacing and shorts
1                   6,296
2                   5,951
3 to 8              111 to 78     62 Metal3 and 14 Metal2 shorts
9 to 16             56 to 4       stubborn and guide tiles
17                  0
==================  ============  ================================

The antenna check then found 63 nets over the ratio. Repair put in 77
diodes and one jumper, and two rounds of routing again left 0 violations
and 0 antenna nets (1,999,082 um of wire, 374,382 vias). The whole stage
took 1 hour 45 minutes on a loaded machine.

ECO on the routed database
--------------------------

On parasitics extracted by OpenRCX at nominal RC, the engine read -0.127 ns
of setup at the slow corner, and repair resized one cell to +0.150 ns. The
first sign-off run read -0.226 ns on the same path, because sign-off times
the slow corner at RC max, 1.12 times the nominal capacitance. The path runs
from the phase lookup's ``theta[7]`` through six ``sg13g2_buf_1`` fan-out
buffers of 0.4 to 0.5 ns each into ``table_main[8]``, with 0.22 ns of clock
skew against it::

  u_correction/u_oscillator/u_lookup/theta[7]$_DFFE_PN0P_/Q
    -> u_correction/u_oscillator/u_lookup/table_main[8]$_DFF_PN0_/D   -0.226 ns

The extraction stage now writes the SPEF at nominal, RC max (slow corner)
and RC min (fast corner), and the ECO reads them per corner. On the first
ECO's database the flow then read -0.23 ns, as sign-off did. repair_timing
judges the nets it changes by a placement estimate and stopped after three
resizes, so the ECO first sizes every ``sg13g2_buf_1`` and ``buf_2`` on a
path under the margin to ``sg13g2_buf_4`` while the nets keep their
extracted parasitics. The table below gives the flow's own figures.

==========================  ============  ============  ============
figure (flow, extracted)    before ECO    first ECO     final ECO
==========================  ============  ============  ============
parasitics                  nominal       nominal       RC max/min
setup WNS, slow (ns)        -0.127        +0.150        +0.177
hold WNS, slow (ns)         +0.182        +0.181        +0.173
setup WNS, fast (ns)        +1.680        +1.680        +1.694
hold WNS, fast (ns)         +0.042        +0.040        +0.033
nets routed again           -             2             37
==========================  ============  ============  ============

The final ECO also buffers every input port that had none: ``bist_enable``,
held by case analysis in the functional constraints, had been skipped at
placement. Seven ``param_word`` ports whose port buffer had been cloned by
repair got one too.

Sign-off runs
-------------

The first run (first ECO) failed ``slack`` (-0.226 ns above),
``electrical`` (``bist_enable`` without a port buffer), and ``equiv`` and
``rtl``, which compared the scan outputs and the scan muxes because the
configuration did not list scan as inserted. Both configurations now have an
``[[inserted]]`` entry that holds ``scan_en`` and ``scan_mode`` low and leaves
the chain ports out. The second run (final ECO) passed those and failed
``parasitics``: 14 nets read without parasitics, all beside port buffers
that repair had named after a bus bit (``input_param_word[54]5568``), which
the SPEF reader could not map back. The final stage now renames such cells
with underscores, and the third run is the engine's whole run.

The third run's results are given in the following table (sign-off's own
extraction, RC max at the slow corner and RC min at the fast corner).

==========================  ==========================================
check or figure             result
==========================  ==========================================
setup WNS, func, slow       +0.177 ns (the flow's ECO read +0.177 ns)
hold WNS, func, fast        +0.033 ns
setup and hold, scan_shift  +13.380 ns and +0.033 ns
equiv, rtl                  pass, with scan held as inserted
gatesim                     24 of 24 runs (final and synthesized netlists)
lvs, routing, antenna       pass
power at the workload       6.85 mW (typical), from the top's workload run
ir                          0.013% on VDD, 0.008% on VSS
coverage                    98.8% lines, 98.7% branches
mutants                     OPEN: 25 of 30 on the full draw (pending row)
drc                         not ended when the run was stopped
==========================  ==========================================

Every other check passed. The engine has 53,377 cells besides fillers,
813,557 um2 of cells and 98,977 um2 of SRAMs, at 53.95% of its core (the
specification's 52% with 2 points of tolerance).

The whole run was repeated on the same final engine, GDS and RTL (project
files at commit 308b1e7, six cores shared with the top's run). It ended
``SIGNOFF OPEN azp_engine (not signed off): 27 passed; open: mutants``,
after 2 hours 8 minutes. Its DRC passed (3 of 3 items, 7,512 s, density not
checked). Setup (+0.177 ns), hold (+0.033 ns) and power (6.85 mW) equalled
the third run's, and sign-off measured 1,999,379 um of wire. The run's
figures stand in ``runs/signoff.csv``.

Not checked here
----------------

The engine's Liberty views read the ECO's SPEF, in which the renamed
buffers' seven nets keep their old names, so those short nets are modelled
without parasitics in the views. The views are compared with the layout
only by flat timing (run 035).
