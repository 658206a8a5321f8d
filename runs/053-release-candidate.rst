053 Release candidate with decap and fill
==========================================

The candidate of release 1.1 is one ``make signoff`` from a clean clone of
commit 15e80a9, command version 1.6d::

    make signoff SIGNOFF_RECORD=--record

It carries the decap cells, the density fill with its guard, the ECO setup
margin of 0.3 ns and the timing check with the fill of run 052. It started
at 05:06. The engine's build to its filled GDS took 3,227 s on 14 threads
and its whole sign-off run 967 s. The top's build took 2,154 s. The
density rules, the engine's extra DRC rules and ``signoff run --release``
ran beside the run's later groups, in runs of their own.

Engine
------

``SIGNOFF PASS azp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The DRC read the GDS with its fill and passed 590
rules with 0 markers, and LVS compared 186,614 instances, 53,509 nets and
170 ports with no fault, the floating fill included. The figures are given
in the following table beside release 1.0's.

==============================  ==================  ==================
figure                          run 050             run 053
==============================  ==================  ==================
setup, slow, RC max             +0.175 ns           +0.294 ns
hold, fast, RC min              +0.032 ns           +0.034 ns
power at the workload           6.85 mW             6.88 mW
static drop, own share          0.013%              0.0135%
utilization                     54.0%               54.0%
placed cells                    53,377              53,379
==============================  ==================  ==================

The engine has the same decap cell count, guarded nets and fill densities
as the engine of run 052, which was built in steps from the global route of
run 050. The two layouts were not compared shape by shape.

The density run (``make density-engine`` with three jobs, 740 s) passed
the main rules and missed TM2.c alone, TopMetal2's global minimum, since
the engine has no TopMetal2 and the top's straps meet that minimum over
it. The deck's global densities are Activ 39.38%, GatPoly 22.72%, Metal1
41.71%, Metal2 35.10%, Metal3 35.85%, Metal4 41.77%, Metal5 52.51% and
TopMetal1 39.96%, and no 800 um window fails.

The kit's extra DRC rules on the engine's GDS with its fill passed, 862
rules with 0 markers, in a run of its own with three jobs (``make
drc-extra-engine``, 1,606 s).

``signoff run signoff/azp_engine.toml --release -j 4`` failed only on
mutants, 24 of 30 of the full draw (80%), as on release 1.0, and
``signoff run signoff/azp_top.toml --release -j 3`` passed 30 checks and
failed only ``levels``, which reads that verdict.

The decap cells add 1.294 nF to each engine's VDD and 1.826 nF to the
top's, so VDD_AZ gains 5.18 nF and VDD_AO 1.83 nF (``make
decap-capacitance``).

Top
---

``SIGNOFF PASS azp_top: 30 passed; not applicable: frozen, rebuilt, faults,
record`` after 2,226 s, its ``levels`` check reading the engine's PASS. The
DRC passed 590 rules with 0 markers on the GDS with its fill, LVS compared
174,983 instances, 10,417 nets and 171 ports with no fault, and no net
breaks an antenna rule. The figures are given in the following table.

==============================  ==================  ==================
figure                          run 050             run 053
==============================  ==================  ==================
setup, slow, RC max             +0.080 ns           +0.304 ns
hold, fast, RC min              +0.032 ns           +0.028 ns
power at the workload           39.42 mW            39.57 mW
worst slew (limit 0.595 ns)     0.380 ns            0.422 ns
worst load (limit 300 fF)       not recorded        297.2 fF
flat setup / hold               +0.080 / +0.032 ns  +0.304 / +0.028 ns
combined drop, VDD_AO           0.113%              0.111%
combined drop, VDD_AZ           0.085%              0.086%
combined drop, VSS              0.159%              0.160%
==============================  ==================  ==================

Every own check of the run passed with its bad input failing, apart from
``make fill-timing`` below: the scan shift through all 20 chains, BIST and
the BIST guard at all ten SRAMs, the four-state power cycle, the hand-off
views and their read-back, the floorplan check (engine 54.0%), the UPF
check (119 of 119) and the combined drop.

The top's density run (``make density-top`` with three jobs, 2,356 s)
passed the main rules and every window, with no window over a maximum, and
missed M2.j alone: Metal2 stands at 34.81% against the 35% minimum. The
deck's global densities are Activ 37.68%, GatPoly 21.57%, Metal1 40.02%,
Metal2 34.81%, Metal3 35.43%, Metal4 39.88%, Metal5 48.39%, TopMetal1
40.78% and TopMetal2 41.25%. The top's fill guarded every net at an engine
pin as well as the top's own ports. Commit f3fd116 limits the guard at the
top to its own ports, since the engines' timing views carry the paths
inside them, and the fill script then gives Metal2 35.2% on the same
layout.

The strict antenna deck on the top's GDS with its fill passed, with four
gate shapes over 200 and none over the 220 tolerated (3,555 s). The kit's
extra DRC rules on the same GDS passed, 862 rules with 0 markers, in a run
of its own with three jobs (``make drc-extra-top``, 1,640 s).

Top fill with the guard of commit f3fd116
-----------------------------------------

The fill stage of commit f3fd116 was applied to the top of this run alone,
in a build folder that takes every other file from this run, and the
kit's density rules were run on its output with two jobs (2,156 s). They
passed: the main rules with 0 markers, every global minimum and every
window, with no window over a maximum. Metal2 stands at 35.20%, Metal3 at
35.89%, Activ at 37.68%, Metal1 at 40.08%, Metal4 at 40.73%, Metal5 at
48.94%, TopMetal1 at 41.18% and TopMetal2 at 41.25%. This is no clean run:
the sign-off runs and the other checks were not repeated on that GDS,
apart from ``make fill-timing`` in functional and engines-off modes. There
the fill now beside the nets at the engines' pins takes the flat miss from
0.016 ns to 0.046 ns (setup -0.046 ns at the slow corner, on the same
paths from engine 3's ``cell_valid``), while the top's own paths keep
+0.165 ns and hold stays at +0.028 ns. The guard of f3fd116 therefore
trades that timing for Metal2's minimum, and the cause, weak drivers on
the boundary nets, remains.

Timing with the fill
--------------------

The engine alone, with its fill as a grounded net, gave +0.170 ns of setup
in functional mode at the slow corner, 5 ps under release 1.0's +0.175 ns,
and +0.165 ns of hold there. The fast-corner session of the engine stopped
on a missing SRAM view, because the check's shell loop passed the corner
unexpanded to make's function that picks the SRAM's -55 C view, and the
check then ended before its run without fill. Commit cd0c771 mends the
loop. Flat, with both levels' fill grounded, functional and BIST modes miss
setup by 0.016 ns at the slow corner on paths from engine 3's
``u_reorder.cell_valid`` to the merge's lane-entry clock gates. That output
register drives 0.26 pF inside the engine with an ``sg13g2_sdfrbpq_1``, and
its clamp drives 0.25 pF in the top with an ``sg13g2_and2_1``, so both
wires take the fill's load on a weak driver. The fast corner passes with
hold +0.029 ns.

``make fill-timing`` was run again on the data of this run from a clone of
commit cd0c771, with the mended loop, and failed on the flat setup miss.
Its figures are given in the following table. Without the fill the check's
own extraction gives the sign-off runs' figures exactly, at both levels.

================================  ==============  ==============  ==========
figure                            with fill       without fill    floor
================================  ==============  ==============  ==========
flat setup, slow                  -0.016 ns       +0.304 ns       +0.080 ns
flat setup, top alone             +0.165 ns       +0.304 ns       +0.080 ns
(``engines_off``)
flat hold, fast                   +0.029 ns       +0.028 ns       0
engine setup, slow                +0.170 ns       +0.294 ns       +0.175 ns
engine hold, fast                 +0.035 ns       +0.034 ns       0
loads over the limit, slow        5               0               0
================================  ==============  ==============  ==========

The miss was not worked on further in this run. Stronger drivers on the
nets that carry over 0.25 pF across the engine's boundary, or a guard of
those nets by load rather than by slack, are the next steps.
