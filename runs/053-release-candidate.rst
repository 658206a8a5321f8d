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

``signoff run signoff/azp_engine.toml --release -j 4`` failed only on
mutants, 24 of 30 of the full draw (80%), as on release 1.0.

The decap cells add 1.294 nF to each engine's VDD and 1.826 nF to the
top's, so VDD_AZ gains 5.18 nF and VDD_AO 1.83 nF (``make
decap-capacitance``).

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

Top
---

The top's fill on this run guarded every net at an engine pin as well as
the top's own ports, and its own measure gave Metal2 34.8% against the 35%
minimum. Commit f3fd116 limits the guard at the top to its own ports, since
the engines' timing views carry the paths inside them, and the fill script
then gives Metal2 35.2% on the same layout.
