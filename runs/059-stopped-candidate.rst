059 Release candidate stopped in the top's second ECO round
===========================================================

One ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
cc21fb1, the engine sizing of run 058 (trial B) as the default. It started
at 16:42 and stopped at 18:19; 6 of its 28 steps passed and 22 failed or
did not start.

Engine
------

The engine's build to its filled GDS took 3,622 s on 14 threads. Its
netlist and DEF are byte for byte those of run 058's trial B, and its GDS
holds the same elements in another order, since the fill script writes
its shapes from four threads (compared record by record, with the dates
left out). The engine's whole sign-off run passed (``SIGNOFF PASS``, 29
checks, 1,050 s): setup +0.326 ns at the slow corner, hold +0.037 ns at
the fast corner, 6.88 mW, utilization 53.99% (cell area 814,241 um2), DRC
and LVS clean. Its scan-shift run and the bad inputs of the strict antenna
deck and of ``make fill-timing`` passed.

Top
---

With the engine's new timing views the top's build differs from run 055's.
The top's first ECO round sized 323 drive-1 cells and 68 small buffers and
routed 2,530 nets again; the second stopped in the incremental global
route with GRT-0232 (routing congestion too high), after 45 cells were
sized and 666 nets were unrouted. Every step that reads the final top
failed for want of it.

Commit 4cf9700 lets that route end with congestion and leaves the
gcells over capacity to the detailed router. The top's second, third and
fourth rounds were then rerun by hand on this build, with that script and
the commands and settings of the flow:

=====  ====================================  =========  =========  =========  =======
round  route and repair                      setup      hold slow  hold fast  antenna
=====  ====================================  =========  =========  =========  =======
2      3,284 to 0 detailed-route violations  +0.453 ns  0.068 ns   -0.001 ns  5 nets
3      8 diodes                              +0.335 ns  0.148 ns   0.033 ns   1 net
4      2 diodes beside the gates             +0.430 ns  0.149 ns   0.033 ns   0
=====  ====================================  =========  =========  =========  =======

The global route of round 2 ended with warning GRT-0115 (congestion
left). These are the ECO's own figures. The next clean run (run 060) takes the
same path.

Extra rules and density on trial B's engine
-------------------------------------------

The engine of run 058's trial B, whose netlist and DEF this run rebuilt
byte for byte, was also run through the kit's extra DRC rules (the
command line of ``make drc-extra-engine`` with three jobs, 2,053 s): 862
rules, 0 markers. Its density run (the command line of ``make
density-engine`` with three jobs, 587 s) missed TM2.c alone, TopMetal2's
global minimum, which the top's straps meet over the engine.
