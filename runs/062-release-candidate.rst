062 Release candidate of release 1.1, with a full global route in the top's rounds
====================================================================================

One ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
d730d55, command version 1.6d, started at 01:49. The commit holds the
flow of run 060 and the full global route at the end of each top ECO round
(commit 69722b6, review row P20). The engine's build to its filled GDS
took 7,398 s on 14 threads, and the top's 7,122 s on eight.

Engine
------

``SIGNOFF PASS azp_engine: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``, in 2,003 s on six jobs. The netlist and
the DEF are byte for byte those of run 060, and klayout's ``LayoutDiff``
finds the two filled GDS files equal in every cell, layer, shape and
instance (it reports the unfilled GDS of run 060 as different). So every
figure equals run 060's: setup +0.32582 ns at the slow corner, hold
+0.036849 ns at the fast corner, 6.8776 mW at the workload, utilization
53.99%. The ECO rounds repeat run 060's table figure for figure.

On the same GDS, each in a folder of its own:

===========================  ============================================  ========
run                          result                                        time
===========================  ============================================  ========
density, three jobs          TM2.c alone, as run 060: Activ 39.25%,        1,504 s
                             GatPoly 22.61%, Metal1 41.83%, Metal2
                             36.61%, Metal3 37.47%, Metal4 42.46%, Metal5
                             53.24%, TopMetal1 40.26%, TopMetal2 0%
``--release``, three jobs    fails on ``mutants`` alone: 24 of 30          4,163 s
                             caught with the top's bench, 26 asked
extra rules, three jobs      pass: 862 rules, 0 markers                    5,945 s
===========================  ============================================  ========

TopMetal2's global minimum is met over the engine by the top's straps.
The three runs shared the machine with the top's build and checks, and the
extra rules took almost twice as long as in run 060.

Top
---

The routed top before the ECO gave the same figures as run 060's
(``5_2_route``: setup -0.323 ns at RC max, fast hold -0.122 ns, 8
capacitance misses, 3 antenna nets). The rounds, each ending with a full
global route, are given in the following table.

=====  ============================================  =========  =========  =========  =====  ========
round  sizing and routing                            setup      hold slow  hold fast  slew   antenna
=====  ============================================  =========  =========  =========  =====  ========
1      385 cells sized for the fill, 560 new or      +0.120 ns  +0.149 ns  +0.010 ns  2      38 nets
       resized cells, 2,634 nets routed again
2      45 cells sized, 119 new or resized cells,     +0.345 ns  +0.150 ns  +0.026 ns  0      6 nets
       376 nets routed again
3      4 cells sized, 21 new or resized cells,       +0.283 ns  +0.153 ns  +0.031 ns  0      1 net
       44 nets routed again
4      7 diodes beside the gates of the net over     +0.466 ns  +0.153 ns  +0.031 ns  0      1 net
       the ratio, 42 nets routed again
=====  ============================================  =========  =========  =========  =====  ========

Round 1 equals run 061's session C. Every detailed route ended with 0
violations. ``scripts/route_detours.tcl`` counts 4 nets with guides over
200 um beyond their pins after round 4, as before the ECO.

The fourth round mended the net that it was given (``net2802``, the scan
mode net into engine 1), but left another over the ratio:

::

   FAIL  antenna      0 of 1 items passed, 193 s
           fail nets: 1 nets break an antenna rule: net1510 on Metal4 at
           fanout1514/A (ratio 222.71, at most 200.00)

``net1510`` is a buffered branch of the isolation enable to the clamps of
engines 1 and 3. None of its cells moved in the round, and the round did
not destroy its wires, but its wire list changed from 92 to 80 segments:
the detailed router routed it again where it crossed a repair window of
the nets that the round had changed. The full global route gives every net
new guides, so this is more likely than with the incremental route alone
(review row P21).

A fifth round of the same kind was run by hand on run 060's database, whose
rounds 1 to 4 this run repeats figure for figure (the four rounds were run
there first, with the same command, settings and eight threads, at a lower
priority beside this run). It put 6 diodes beside ``net1510``'s gates,
routed 18 nets again and ended at +0.466 ns setup, +0.031 ns fast hold, no
slew or capacitance miss and no antenna net. Commit 6c45ef8 adds that
fifth round to the flow.

The top's whole run otherwise passed: ``routing``, ``slack`` (78 items),
``electrical`` (37), ``power``, ``ir``, ``drc`` (engines and SRAMs as
black boxes), ``lvs``, ``gatesim`` (24 runs), ``coverage``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions``.

Own checks
----------

Every own check but one passed in its first attempt, and every bad input
failed as it must. ``make flat-timing`` passed in every mode with setup
+0.413 ns at the slow corner and hold +0.032 ns at the fast one; into the
engines +0.685 ns and +0.310 ns, out of them +1.575 ns and +0.105 ns.
``make combined-ir`` gave 0.119% on VDD_AO, 0.083% on VDD_AZ and 0.155% on
VSS at 1.25 times the workload's power. ``make fill-timing`` passed with
the following figures (flat across both levels, fill taken as a grounded
net).

===============  =========  =========  ==========
figure           with fill  no fill    floor
===============  =========  =========  ==========
flat setup       +0.264 ns  +0.413 ns  +0.080 ns
flat hold        +0.036 ns  +0.032 ns  0
engine setup     +0.247 ns  +0.326 ns  +0.175 ns
engine hold      +0.038 ns  +0.037 ns  0
===============  =========  =========  ==========

No slew or capacitance miss was found with or without the fill.
``make decap-capacitance`` gave 1.260 nF per engine, 5.040 nF on VDD_AZ
and 1.776 nF on VDD_AO.

``make fourstate-netlist`` failed on its time-out:

::

   FOURSTATE PASS second power-up                    2059 always-on flops known
   note at 83937.3 ns: START groups 34 to 41
   run time 1302 s
   FOURSTATE FAIL time-out after 1200 s

It ran beside eight other chains of the last group and the kit's extra
rules on the engine, on a machine that runs about half as fast as in run
044 (681 s). Every phase that it reached had passed. Run again alone after
the group's simulations had ended, on the same netlists, it passed in
978 s.

Not run
-------

The top's density run and its extra rules did not run on this layout,
since its antenna miss makes it no release. ``runs/signoff.csv`` keeps
release 1.0's figures.
