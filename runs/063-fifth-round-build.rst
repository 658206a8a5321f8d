063 The top with a fifth ECO round, built on run 062's stages
=============================================================

Commit 6c45ef8 adds a fifth top ECO round (review row P21). This run is
one ``make signoff SIGNOFF_RECORD=--record`` of that commit in a clone
whose build folder was copied from run 062's once that run's fourth top
round had ended. The build redoes a stage when its inputs' content
changes, and ``make -n final-top`` listed only the fifth round and the top
stages after it, so every earlier stage is run 062's. It is therefore not
a clean run. It started at 05:50 on the same machine as the end of run 062
and the side runs of both.

Fifth round
-----------

The round found ``net1510`` over the antenna ratio, put 6 diodes beside its
gates, routed 18 nets again and ended at the figures of the same round on
run 060's database (run 062):

::

   ECO: 6 diodes beside the gates of the nets over the ratio
   after ECO:   slow setup   0.466  slow hold   0.152  fast setup   2.217  fast hold   0.031  slew 0  capacitance 0  antenna nets 0
   nets routed again: 18

``scripts/route_detours.tcl`` counts 4 nets with guides over 200 um beyond
their pins, as before the ECO.

Whole runs
----------

Both levels pass. The engine's run repeats run 062's figure for figure.

=================================  ==========================  ==========================
figure                             run 062 (four rounds)       run 063 (five rounds)
=================================  ==========================  ==========================
verdict, top                       FAIL on ``antenna``, 28     ``SIGNOFF PASS``, 29
                                   passed                      passed
antenna nets                       1 (222.71 on Metal4)        0
setup, slow, RC max                +0.46597 ns                 +0.4661 ns
hold, fast, RC min                 +0.03101 ns                 +0.030776 ns
cell area                          238,570 um2                 238,630 um2
power at the workload              39.605 mW                   39.605 mW
=================================  ==========================  ==========================

The worst setup path runs from the power sequencer's ``state[2]`` to the
clock gate of parameter table 0's address register. The merge read path
of release 1.0 (+0.080 ns) is no longer the worst. The top's DRC passed
590 rules with 0 markers, with the engines and SRAMs as black boxes. LVS
compared 177,779 instances, 10,443 nets and 171 ports with no fault. The
static drop stays at most 0.118% (VSS). The full mutant draw catches 28 of
30 and the control draw 15 of 20. The engine's run took 2,995 s and the
top's 3,003 s, beside each other's work.

Own checks
----------

Every own check that ended passed, and every bad input failed as it must,
``make fourstate-netlist`` included (1,094 s, under its 1,200 s time-out of
this commit).

=========================  =================================================
check                      result
=========================  =================================================
``fill-timing``            flat +0.264 ns with fill (+0.413 ns without),
                           hold +0.036 ns; engine +0.247 ns, hold +0.038 ns;
                           no slew or capacitance miss
``flat-timing``            +0.413 ns setup (slow), +0.032 ns hold (fast) in
                           every mode
``combined-ir``            0.119% VDD_AO, 0.083% VDD_AZ, 0.155% VSS
``scan-shift-top``,        pass
``scan-shift-engine``
``bist-netlist``,          pass
``bist-guard``
``handoff-check``          pass
``floorplan-check-final``  pass
=========================  =================================================

Density and extra rules
-----------------------

The top's density run (``signoff/azp_top.density.toml``, three jobs,
3,271 s) read the engines' filled shapes and passed every rule, with no
window under a minimum or over a maximum. Its global densities are Activ
37.55%, GatPoly 21.46%, Metal1 40.20%, Metal2 37.17%, Metal3 37.77%,
Metal4 41.27%, Metal5 49.54%, TopMetal1 41.42% and TopMetal2 41.25%. The
engine's density and extra rules stand from run 062 on the same engine
GDS.

Not run
-------

When this record was written, the strict antenna deck had not ended on this
top or on run 062's. The kit's extra rules on this top and
``signoff run --release`` at the top had not ended either.
``runs/signoff.csv`` keeps release 1.0's figures.
