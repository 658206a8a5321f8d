048 Release candidate, second run
=================================

The second release candidate was one ``make signoff`` from a clean clone of
commit 18cacb0, whose top ECO has a fourth round for the net that run 047
left over the antenna ratio, command version 1.6d::

    make signoff SIGNOFF_RECORD=--record

It ran from 16:49 to 18:36, 1 hour 47 minutes in all, with CI beside the
engine's build. The step times are given in the following table.

=========================  ==========  =================================
step                       seconds     group
=========================  ==========  =================================
final-engine               2,468       1, 14 threads
signoff-engine             898         2, beside the top's build
final-top                  1,969       2, 8 threads
antenna-strict-top         2,211       3
signoff-top                1,146       3, followed by the combined drop
                                       and flat timing (264 s)
other steps of group 3     31 to 386   3
=========================  ==========  =================================

Verdicts
--------

``SIGNOFF PASS azp_engine: 29 passed`` with the figures of run 047 (setup
+0.175 ns, hold +0.032 ns, 6.846 mW, 48,432 cells after synthesis).

``SIGNOFF FAIL azp_top (not signed off): 29 passed; failed: antenna``. The
fourth ECO round placed one diode on ``net2748``, which the nor2 gate of run
047 no longer breaks, and routed the net again. Another of its gates then
broke the rule::

    fail nets: 1 nets break an antenna rule: net2748 on Metal3 at
    u_clock_gate1.u_cell/SCE (ratio 205.64, at most 200.00)

``net2748`` is the ``scan_mode`` net to engine 1. It reaches five logic
gates, two clock gates' ``SCE`` pins and the engine's pin. The checker
counts a diode only for the gates whose wires, up to the layer in question,
reach it, so a diode at one gate leaves the others open whenever the
router joins them through a higher layer. The ECO reports show the rounds.

=========  ===============  ===============  ================================
round      setup after      hold after       antenna nets after
=========  ===============  ===============  ================================
5_3        -0.007 ns        -0.026 ns        6
5_4        +0.080 ns        +0.031 ns        2
5_5        +0.080 ns        +0.030 ns        1 (nor2 ``A``, 292 on Metal4)
5_6        +0.080 ns        +0.032 ns        1 (clock gate ``SCE``, 205.6 on
                                             Metal3)
=========  ===============  ===============  ================================

Fix
---

The fourth round now places a diode beside every gate of a net still over
the ratio (commit 0cf47e7). The round was run by hand on this run's third
round, as ``5_6_test``, with the new script: it placed 7 diodes, routed 5
nets again, and left no net over the ratio, with setup +0.080 ns and fast
hold +0.032 ns. The release candidate after it is run 049.

Own checks
----------

Every own check passed on this run's data but the top's sign-off run.

===========================  =========  ======================================
check                        result     figures
===========================  =========  ======================================
antenna-strict-top           pass       6 gate shapes over 200, all within
                                        the 220 tolerated: 206.6 on Metal3
                                        at (1608.07, 1720.68), the clock gate
                                        above, and 200.2 and 200.5 on Metal4
combined-ir                  pass       0.113% VDD_AO, 0.085% VDD_AZ, 0.159%
                                        VSS at 1.25 times the power
flat-timing                  pass       setup +0.080 ns (slow), hold +0.032 ns
                                        (fast) in func, engines_off and
                                        mbist; scan_shift setup +5.441 ns;
                                        into the engines +0.809 and +0.402
                                        ns, out of them +0.514 and +0.118 ns
scan-shift-top               pass       20 chains, capture of 23,343 flops
scan-shift-engine            pass       4 chains
bist-netlist                 pass       all ten SRAMs tested and passed
fourstate-netlist            pass       always-on flops known through the
                                        power cycles
floorplan-check-final        pass       engine utilization 54.0%
check-upf-final              pass       119 of 119
handoff-check                pass       every view read back
===========================  =========  ======================================

Each bad input failed, as it must. The BIST guard check was not yet part of
``make signoff`` on this commit and was not run.

Extra rules
-----------

The kit's extra DRC rules were run on this run's layouts, each level in a
run of its own with the command line of ``make drc-extra-engine`` and
``make drc-extra-top`` (``--only drc -j 4``), the top's beside run 050's
engine build.

=========  ===============================================  ==========
level      result                                           seconds
=========  ===============================================  ==========
engine     pass, 862 rules, 0 markers (SRAMs as black       2,121
           boxes)
top        pass, 862 rules, 0 markers (engines and SRAMs    4,781
           as black boxes)
=========  ===============================================  ==========

With four jobs the engine's run took 2,121 s, against 15,726 s in one job
in run 045. The top's latch-up part alone took 4,549 s. The engine of run
050 is equal in content to this one; the top of run 050 differs from it by
its fourth ECO round.
