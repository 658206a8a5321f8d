068 Diodes at the store SRAMs, top antenna rounds without buffer removal
=========================================================================

Run 065 left one own check failing: the strict antenna deck found two gate
shapes at 236.2 (Metal3) inside an engine store SRAM. Commit 8d4e1cc puts
a diode beside every driven input of every SRAM at both levels, the
engine's store SRAMs included, and the engine of that commit, built alone
(run 066), passed the deck. Run 067 is ``make signoff
SIGNOFF_RECORD=--record`` from a clean clone of 5183337 (8d4e1cc and a
change to the documents alone), started at 04:30. It stopped in the top's
fourth ECO round. Run 068 is the same from a clean clone of b4730b8, which
mends that stop, started at 06:31.

Run 067
-------

The engine was built (3,595 s) and gave ``SIGNOFF PASS`` (1,438 s). The
top's fourth ECO round, the first of the two antenna rounds, began at
+0.325 ns of setup in the flow's own timing, with 29 endpoints inside the
round's 0.4 ns setup margin, and OpenROAD stopped in its setup repair:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _6237_/Y
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The stop came in the buffer-removal move's slew estimate, right after
the warning that the buffered tree of one driver could not be built from
its global route. Every step after the top's build failed for want of
the top.

Fix
---

The top's two antenna rounds (the fourth and fifth) come after setup is
met and only chase the setup margin. Commit b4730b8 gives their setup
repair ``-skip_buffer_removal`` (``ECO_SETUP_FLAGS``). The engine's rounds
and the top's first three are unchanged, and the engine of run 068 is the
engine of run 067: the same final database, and a GDS that strmcmp finds
equal. On run 067's third-round database, the two rounds alone, run
beside run 068 with the same settings, ended at +0.330 ns with no net over
the antenna ratio: without the removal, setup repair stopped on a route it
could not build (RSZ-0074, which the round catches), and sizing found
nothing to do.

Results
-------

Both levels give ``SIGNOFF PASS``, and all 28 steps of ``make signoff``
pass, the strict antenna deck among them with no gate shape over 200. The
figures are given in the following table, against run 065 (commit
d09b941). The combined drop is taken at 1.25 times the power.

=====================================  ======================  ======================
figure                                 run 065                 run 068
=====================================  ======================  ======================
engine setup, slow, RC max             +0.303 ns               +0.259 ns
engine worst setup path                ``beat_valid`` to the   ``beat_valid`` to the
                                       parameter clock gate    parameter clock gate
engine hold, fast, RC min              +0.031 ns               +0.034 ns
engine utilization                     53.6%                   53.6%
engine cell area                       818,323 um2             819,098 um2
engine power, full-rate window         83.70 mW                83.72 mW
engine drop, VDD and VSS               0.127%, 0.058%          0.151%, 0.077%
engine with its fill grounded          +0.259 ns               +0.207 ns
top setup                              +0.198 ns               +0.311 ns
top worst setup path                   ``out_ready`` to        ``out_ready`` to
                                       ``out_data[8]``         ``out_last``
top hold                               +0.030 ns               +0.033 ns
top power                              350.82 mW               350.98 mW
top drop, VDD_AZ, VSS, VDD_AO          0.670, 0.384, 0.118%    0.670, 0.384, 0.117%
top cell area                          247,107 um2             246,140 um2
flat setup and hold                    +0.199, +0.028 ns       +0.312, +0.030 ns
flat with both fills grounded          +0.180, +0.029 ns       +0.291, +0.031 ns
combined drop, VDD_AO, VDD_AZ, VSS     0.148, 0.997, 0.553%    0.147, 1.026, 0.577%
decap, VDD_AZ and VDD_AO               5.006, 1.750 nF         5.025, 1.758 nF
strict antenna deck, top               2 at 236.2 (store)      none over 200
=====================================  ======================  ======================

The engine's only change is the 174 diodes beside its store SRAMs' driven
inputs, whose legalization moved cells by up to 50.1 um. Its worst path
is the same as in run 065 with 0.044 ns less setup, and 0.052 ns less with
its fill, which stays above release 1.0's +0.175 ns. LVS compared 193,761 instances, 53,867 nets and 170 ports at
the engine, and 177,342 instances, 10,682 nets and 171 ports at the top.
Mutants: engine 26 of 30 and 19 of 20, top 28 of 30 and 15 of 20.
Coverage: engine 100% and 100%, top 98.5% and 98.3%. The top's five ECO
rounds ended at +0.266, +0.330, +0.325, +0.330 and +0.330 ns in the
flow's own timing, the last with no net over the antenna ratio.

Every own check passed in the run: floorplan check, power intent (119
clamps), scan shift of both levels, BIST and BIST guard, four-state
netlist simulation, hand-off views read back, flat timing, combined drop,
fill timing, decap capacitance, the strict antenna deck and each bad
input. The engine build took 3,575 s, the top build 3,295 s, the engine's
sign-off 1,193 s, the top's 1,525 s and the strict antenna deck 2,405 s.

Outside the run, on its layouts: the engine's extra DRC rules pass (862
rules, 0 markers, 3,848 s with two jobs, on run 067's engine, which
strmcmp finds equal to this run's), the engine's density run misses only
TopMetal2's global minimum (TM2.c), as planned (817 s, the same engine),
and the top's density run passes every rule (1,190 s with two jobs).
The top's extra DRC rules pass as well (862 rules, 0 markers, 3,490 s
with two jobs, started beside the run's last group).
``signoff run --release`` was not run.
