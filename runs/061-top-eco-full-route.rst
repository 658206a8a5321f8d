061 The top's first ECO round with a full global route
======================================================

Run 060's top lost its setup in the ECO rounds on nets that the
incremental global route sent on detours of up to 1 mm (review row P20).
This run repeats that top's first round from its routed database
(``5_2_route``, setup -0.323 ns at RC max), with the command, settings and
eight threads of the flow, into a folder of its own, in three sessions
with ``flow/scripts/eco.tcl`` changed as follows:

A. stopped after its incremental global route;
B. a full ``global_route -allow_congestion`` after the incremental one,
   stopped after it;
C. the flow of commit 69722b6 (``ECO_GLOBAL_ROUTE=full`` at the top, the
   same full route as B), through detailed route, extraction and timing.

A and B ran on six threads, C on eight. The nets with route guides over
200 um beyond their pins were counted by ``scripts/route_detours.tcl``
(in A and B by a copy of its loop inside the session).

==========================  ============  ==============  ===========
session                     gcells over   nets over       usage
                            capacity      200 um
==========================  ============  ==============  ===========
``5_2_route``, before       (routed)      4
run 060, first round        GRT-0115      37
A, incremental              2             37              2.8%
A with the platform's       2             37              2.8%
layers and adjustments
B, full after incremental   0             4               4.9%
C, flow of 69722b6          0             4
==========================  ============  ==============  ===========

Session C sized the same 385 cells, took the same 2,562 decap cells out
and routed the same 2,634 nets again as run 060's first round. Its
detailed route went from 8,777 violations to 0 in 30 minutes. Its figures
are given beside run 060's in the following table.

=====================  ==========  ==========
figure after round 1   run 060     C
=====================  ==========  ==========
setup, slow, RC max    -2.368 ns   +0.120 ns
hold, slow             -0.198 ns   +0.149 ns
hold, fast, RC min     -0.179 ns   +0.010 ns
slew misses            42          2
capacitance misses     6           1
antenna nets           16          38
=====================  ==========  ==========

The full route gives every net new guides; the nets that the round left
routed keep their wires unless the detailed router rips them up at a
violation, which this run did not count. The later rounds, which repair
the antenna nets, the slew misses and hold, did not run, and neither did
any later stage. The next clean run takes the flow of commit 69722b6.
