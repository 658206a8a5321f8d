065 Engine core in the frozen outline, port-enabled clock gates, SRAM diodes
============================================================================

Run 064 left three of the project's own checks failing on the kit's
Liberty 0.1.4: the engine's utilization (54.4% against 54%), the engine's
setup with its fill grounded (+0.137 ns against release 1.0's +0.175 ns)
and the strict antenna deck at the top (two gate shapes at 250.4 inside
parameter table 1's SRAM). This run is one
``make signoff SIGNOFF_RECORD=--record`` from a clean clone of d09b941,
started at 22:48. Both levels give ``SIGNOFF PASS``, and every own check
passes but the strict antenna deck, which now finds the same fault inside
an engine's store SRAM.

Cause and fix
-------------

Utilization. The outline was sized at RTL freeze with 8% for repair and the
tree, and on 0.1.4 they add 13.6%. The outline is at the die-area goal's
maximum, so the core must take more of it. The engine floorplan now builds
the core inside the frozen outline of 1360.00 x 1285.20 um, with the west
and east margins kept at 10.08 um and the south and north margins cut to
one row (3.78 um). The core grows from 1,691,373 to 1,711,629 um2. The
tree's hold repair added 423 buffers against 314 in run 064, and the
engine ends at 53.6%.

Engine setup. The worst engine path of run 064 ran from ``beat_valid`` to
the input stage's parameter clock gate. A clock gate's enable is checked at
the gate's own clock pin, near the root of the tree, so this path has about
1.3 ns less than the port's registers. The gate stood beside its enable
logic after placement, and the tree builder moved it to its registers,
313 um away. The last nand2_2 drove that wire in 0.34 ns:

::

   0.067    0.361    0.343    7.447 v u_input_stage/_154_/Y (sg13g2_nand2_2)
            0.362    0.016    7.462 v u_input_stage/u_gate_param/u_cell/GATE (sg13g2_slgcp_1)

Setup repair left the path untouched in all 118 iterations of run 064's
first ECO round. A first trial (commit 1f1fe4d) moved the gate beside its
enable driver at placement. The tree builder moved it back, the path was
the worst after the tree at -0.043 ns in the flow's estimate, and the run
was stopped at global route. After the tree, the flow now puts an
``sg13g2_buf_4`` beside the driver of each clock gate enable that is
computed from an input port in the same cycle, when the gate lies over
100 um away. On the trial's own tree database the path went from -0.043 ns
to +0.069 ns, and the gate's setup time from 0.306 to 0.150 ns with the
sharper edge. In this run the engine's input beat and parameter gates
(181 and 374 um away) and four ring gates of the top (102 to 180 um away)
got the buffer.

Strict antenna. The deck counts a driver only once the metal reaches it.
A route into an SRAM pin that comes up on Metal3 and joins its driver only
through a higher metal charges the SRAM's own input gates alone, while the
sign-off command's check counts the driver and passes. The tree stage put a
diode beside each input of the two table SRAMs that a cell drives (300 more
diodes at the top, 970 in all), and the table SRAMs are clean in this run.
The deck now finds two gate shapes inside a store SRAM of the engine, which
the engine's own flow had not protected:

::

   FAIL  gate shape at (445.375, 1201.53)  ratio 236.2 against 200, from Ant.b_Metal3
   FAIL  gate shape at (445.375, 1203.13)  ratio 236.2 against 200, from Ant.b_Metal3
   gate shapes over 200: 4; up to 220: 2; beyond: 2

The coordinates are in the engine's own cell, inside store bank 0, with
175.2 of the ratio from Metal3 and 60.0 from Metal2. Commit 8d4e1cc applies the
same diodes at both levels, so the engine's store SRAMs get them too (174
diodes on this run's engine tree database, placement legal, maximum move
50.1 um). It has not been through a whole run. Run 066 built the engine
alone to its GDS from a clean clone of 8d4e1cc (``make final-engine``):
274 diodes in all, 53.64% utilization and +0.334 ns of setup in the
flow's own timing after the last ECO round, and the strict antenna deck
on that GDS alone passes with no gate shape over 200, where run 065's
engine GDS alone gives the two at 236.2. Neither level's sign-off nor the
top has run on it.

Results
-------

The figures of both whole runs are given in the following table, against
run 064. The combined drop is taken at 1.25 times the power.

=====================================  ======================  ======================
figure                                 run 064                 run 065
=====================================  ======================  ======================
engine setup, slow, RC max             +0.191 ns               +0.303 ns
engine worst setup path                ``beat_valid`` to the   ``beat_valid`` to the
                                       parameter clock gate    parameter clock gate
engine hold, fast, RC min              +0.030 ns               +0.031 ns
engine utilization                     54.4%                   53.6%
engine cell area                       820,566 um2             818,323 um2
engine power, full-rate window         83.96 mW                83.70 mW
engine drop, VDD and VSS               0.115%, 0.080%          0.127%, 0.058%
engine with its fill grounded          +0.137 ns               +0.259 ns
top setup                              +0.244 ns               +0.198 ns
top worst setup path                   ``out_ready`` to        ``out_ready`` to
                                       ``out_data[1]``         ``out_data[8]``
top hold                               +0.031 ns               +0.030 ns
top power                              351.92 mW               350.82 mW
top drop, VDD_AZ, VSS, VDD_AO          0.672, 0.379, 0.118%    0.670, 0.384, 0.118%
top cell area                          244,837 um2             247,107 um2
flat setup and hold                    +0.239, +0.030 ns       +0.199, +0.028 ns
flat with both fills grounded          +0.224, +0.029 ns       +0.180, +0.029 ns
combined drop, VDD_AO, VDD_AZ, VSS     0.147, 0.983, 0.574%    0.148, 0.997, 0.553%
decap, VDD_AZ and VDD_AO               4.838, 1.762 nF         5.006, 1.750 nF
strict antenna deck, top               2 at 250.4 (table)      2 at 236.2 (store)
=====================================  ======================  ======================

LVS compared 194,116 instances, 53,865 nets and 170 ports at the engine,
and 177,629 instances, 10,699 nets and 171 ports at the top. Mutants: engine
26 of 30 and 19 of 20, top 28 of 30 and 15 of 20. Coverage: engine 100% and
100%, top 98.5% and 98.3%. The top's five ECO rounds ended at +0.076,
+0.195, +0.190, +0.194 and +0.194 ns in the flow's own timing.

Every other own check passed in the run: floorplan check, power intent
(119 clamps), scan shift of both levels, BIST and BIST guard, four-state
netlist simulation, hand-off views read back, flat timing, combined drop,
fill timing, decap capacitance, and each bad input. The engine build took
4,026 s, the top build 4,884 s, the engine's sign-off 1,626 s and the
top's 1,924 s; the strict antenna deck took 2,811 s.

Outside the run, on its layouts: the engine's extra DRC rules pass (862
rules, 0 markers, 4,297 s with two jobs beside the run), the engine's
density run misses only TopMetal2's global minimum (TM2.c), as planned
(1,009 s), and the top's density run passes every rule (1,305 s with three
jobs). The strict antenna deck on the engine's GDS alone finds the same two
gate shapes at 236.2 (about 690 s), so the miss lies in the engine's own layout.
The top's extra DRC rules pass as well (862 rules, 0 markers, 1,772 s
with three jobs), the first such run with the narrower fill boxes of
commit 5ac9468. ``signoff run --release`` was not run.
