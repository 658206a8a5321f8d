060 Release candidate of release 1.1
====================================

One ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
cc4ac19, command version 1.6d. The commit holds the engine sizing of run
058 (trial B) and the incremental route of commit 4cf9700, which ends with
congestion allowed; cc4ac19 itself adds only the record of run 059. The
run started at 19:47. This machine ran about twice as slowly as in runs
055 to 059: the engine's build to its filled GDS took 7,524 s on 14
threads against 3,622 s in run 059, for the same netlist and DEF.

Engine
------

``SIGNOFF PASS azp_engine: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. ``lock`` is not applicable in a clone
beside which no locked copy lies; the project's own copy of the locked
limits is what the runs read. DRC passed 590 rules with 0 markers on the
GDS with its fill, and LVS compared 188,686 instances, 53,516 nets and 170
ports with no fault. Every figure of the run equals run 059's: setup
+0.326 ns at the slow corner (+0.32582 ns), hold +0.037 ns at the fast
corner (+0.036849 ns), 6.88 mW at the workload, utilization 53.99%
(floorplan check limit 54%), static drop 0.0113% on VDD and 0.0063% on VSS.
The full mutant draw caught 26 of 30 with the engine's own bench counted,
the control draw 19 of 20; lines and branches are 100% covered.

The ECO rounds are given in the following table.

======  ========================================  =========  =========  =========  =========
round   sizing and repair                         setup      hold slow  hold fast  antenna
======  ========================================  =========  =========  =========  =========
before                                            -0.533 ns  0.174 ns   0.034 ns   0
1       191 cells sized for the fill's load,      +0.321 ns  0.168 ns   0.035 ns   13 nets
        8 port buffers, 3 slew repairs, 661 nets
2       12 cells sized, 91 nets routed again      +0.325 ns  0.174 ns   0.037 ns   0
3       nothing to repair                         +0.325 ns  0.174 ns   0.037 ns   0
======  ========================================  =========  =========  =========  =========

In the first round 137 drive-1 cells on nets over 100 fF and 57 small
buffers on paths under 0.5 ns were found, and 819 decap cells beside the
new and resized cells were taken out.

The engine's density run (the command line of ``make density-engine``,
three jobs, 1,244 s) missed TM2.c alone, TopMetal2's global minimum, which
the top's straps meet over the engine: Activ 39.25%, GatPoly 22.61%,
Metal1 41.83%, Metal2 36.61%, Metal3 37.47%, Metal4 42.46%, Metal5 53.24%,
TopMetal1 40.26% and TopMetal2 0%.

The kit's extra DRC rules passed on the same GDS (the command line of
``make drc-extra-engine``, three jobs, 3,154 s): 862 rules, 0 markers.
``signoff run --release`` (three jobs, into a folder of its own, 3,467 s)
failed on ``mutants`` alone, as on release 1.0: the full draw with the
design's own bench, the top's, catches 24 of 30 against the 26 asked.

Top
---

The top's build with the engine's new views routed clean before its ECO
(``5_2_route``: setup -0.323 ns at RC max, fast hold -0.122 ns, no slew
miss, 8 capacitance misses, 3 antenna nets). Its rounds are given in the
following table, with the ECO's own figures after each round.

=====  ==========================================  =========  =========  =========  =====  ========
round  sizing and routing                          setup      hold slow  hold fast  slew   antenna
=====  ==========================================  =========  =========  =========  =====  ========
1      385 cells sized, 560 new or resized cells,  -2.368 ns  -0.198 ns  -0.179 ns  42     16 nets
       2,634 nets routed again
2      54 cells sized, 160 new or resized cells,   -0.755 ns  -0.212 ns  -0.303 ns  92     9 nets
       905 nets routed again
3      57 cells sized, 266 new or resized cells,   -4.093 ns  -1.230 ns  -0.990 ns  118    16 nets
       960 nets routed again
=====  ==========================================  =========  =========  =========  =====  ========

Both rounds ended their incremental global route with warning GRT-0115
and their detailed route with 0 violations. After the first round the
worst path ran from the BIST's ``bist_checkerboard`` register into a table
SRAM's ``A_BIST_DIN[62]`` at -1.872 ns, through a ``sg13g2_xnor2_1`` on
0.448 pF with a slew of 5.65 ns; the worst slews were 5.66 ns against the
2.51 ns limit. In the extracted parasitics, the net ``net642`` (from
``fanout647``, pins within 127 x 64 um) went from 50 fF before the round
to 535 fF after it, and 48 fF after the second; the table's
``bist_even`` net went from 154 fF to 434 fF and 374 fF.

``scripts/route_detours.tcl`` lists the signal nets whose route guides
span more than 200 um beyond their pins. It counts 4 on the routed
database before the ECO, 37 after the first round and 59 after the
second, and 133 after the third. ``net642``'s guides run from x = 533 um to 1,534 um, its pins lie
between 1,407 um and 1,534 um; the detours run along the channel between
y = 1,400 and 1,620 um to x = 547 um in the west or x = 2,765 um in the
east and back.

The first round's session was run again on the routed database of this
run, with the same command and settings and six threads, and stopped after
its incremental global route. It rerouted 1,225 nets, reported 2.8% usage
with two gcells over capacity (Metal3 and Metal4, vertical), and left the
same 37 detours. The platform's layer settings and the top's adjustments
(Metal2 0.5, Metal3 0.4), set in that session before the incremental
route, changed nothing: the same two gcells and the same 37 nets. A
separate session that unrouted 914 nets of the spine centre, without the
round's edits, routed them with no gcell over capacity and no detour over
116 um. The cause of the two full gcells, and of the detours they draw,
is not found yet (review row P20).

Not run
-------

The run was stopped after the top's third ECO round, which did not
converge; no fourth round, no later top stage, no whole run of the top, no own check on
the final top, no flat timing with the fill and no top density or extra
rules ran. The engine's ``make fill-timing`` reads the top and did not
run either; its figures stand from run 058, trial B, whose ECO rounds this
run repeats figure for figure. ``runs/signoff.csv`` keeps release 1.0's
figures, since this candidate is not released.
