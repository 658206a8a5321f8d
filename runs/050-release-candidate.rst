050 Release candidate
=====================

The release candidate is one ``make signoff`` from a clean clone of commit
cd599a6, command version 1.6d::

    make signoff SIGNOFF_RECORD=--record

The commit carries the top's fourth ECO round with a diode beside every
gate of a net still over the antenna ratio (runs 048 and 049), the top
bench's check that both store banks are handed over alike (run 011), and
the BIST guard check in ``make signoff``. It ran from 20:16 to 22:04, 1 hour 48 minutes (6,474 s) in all, with
CI on the same commit and the kit's extra DRC rules on the top of run 048
beside the engine's build. The step times are given in the following
table.

=========================  ==========  =================================
step                       seconds     group
=========================  ==========  =================================
final-engine               2,222       1, 14 threads
signoff-engine             792         2, beside the top's build
final-top                  1,858       2, 8 threads
antenna-strict-top         2,393       3
signoff-top                1,211       3, followed by the combined drop
                                       and flat timing (311 s)
other steps of group 3     1 to 383    3
=========================  ==========  =================================

Verdicts
--------

``SIGNOFF PASS azp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` after 792 s.

``SIGNOFF PASS azp_top: 30 passed; not applicable: frozen, rebuilt, faults,
record`` after 1,211 s, its ``levels`` check reading the engine's PASS.

The engine's layout is equal in content to run 048's (KLayout's layout
comparison of the GDS files; the DEF, netlist and views are byte for byte
the same), so its figures are those of runs 044 and 048. The top's fourth
ECO round placed seven diodes and routed five nets again, and left no net
over the antenna ratio::

    before ECO:  slow setup   0.080  slow hold   0.126  fast setup   2.212  fast hold   0.030  ... antenna nets 1
    after ECO:   slow setup   0.080  slow hold   0.126  fast setup   2.212  fast hold   0.032  ... antenna nets 0

The figures of the runs are given in the following table.

==============================  ==============================  ==============================
check                           engine                          top
==============================  ==============================  ==============================
drc                             pass, 590 rules, 0 markers      pass, 590 rules, 0 markers
                                (SRAMs as black boxes)          (engines and SRAMs as black
                                                                boxes)
lvs                             pass, 10 of 10: 269,992         pass, 11 of 11: 291,165
                                instances, 53,510 nets          instances, 10,386 nets, 171
                                                                ports
antenna                         pass, 0 nets                    pass, 0 nets
slack, setup (slow, RC max)     +0.175 ns (``u_reorder``)       +0.080 ns (``u_merge.read_ptr``
                                                                to ``out_data[44]``)
slack, hold (fast, RC min)      +0.032 ns                       +0.032 ns
electrical                      pass, 28 of 28                  pass, 37 of 37 (worst slew
                                                                0.380 ns against 0.595)
ir                              VDD 0.013%, VSS 0.008%          VSS 0.119%, VDD_AO 0.090%,
                                                                VDD_AZ 0.055%
power at the workload           6.85 mW                         39.42 mW
mutants, full and control       26 of 30, 19 of 20              28 of 30, 15 of 20
coverage, lines and branches    100%, 100%                      98.5%, 98.3%
gatesim                         24 of 24                        24 of 24
goals                           die area 1,747,900 um2          die area 9,297,200 um2,
                                                                68 cycles a range bin
==============================  ==============================  ==============================

Own checks
----------

Every own check of ``make signoff`` passed on the same run's data, and each
bad input failed, as it must.

===========================  =========  ======================================
check                        result     figures
===========================  =========  ======================================
antenna-strict-top           pass       4 gate shapes over 200, all within
                                        the 220 tolerated, at 200.2 and 200.5
                                        on Metal4; the clock gate at 206.6 of
                                        run 048 is gone
combined-ir                  pass       0.113% VDD_AO, 0.085% VDD_AZ, 0.159%
                                        VSS at 1.25 times the power
flat-timing                  pass       setup +0.080 ns (slow), hold +0.032 ns
                                        (fast) in func, engines_off and
                                        mbist; scan_shift setup +5.441 ns;
                                        into the engines +0.810 and +0.402
                                        ns, out of them +0.514 and +0.118 ns
scan-shift-top               pass       20 chains shifted through, capture
                                        passes, ``az_switch_en`` high in scan
scan-shift-engine            pass       4 chains
bist-netlist                 pass       all ten SRAMs tested and passed
bist-guard                   pass       ``A_MEN`` and ``A_BIST_MEN`` low
                                        around every ``A_BIST_EN`` change at
                                        all ten SRAMs
fourstate-netlist            pass       always-on flops known through the
                                        power cycles
floorplan-check-final        pass       engine utilization 54.0%, keep-out
                                        empty, 40 um channel, 20 chains
check-upf-final              pass       119 of 119
handoff-check                pass       every view of both levels read back
===========================  =========  ======================================

Release runs and extra rules
----------------------------

``signoff run --release`` was run at each level on this build, each into a
folder of its own, the engine beside the top's build and the top after the
run::

    SIGNOFF FAIL azp_engine (not signed off): 29 passed; failed: mutants
        fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL azp_top (not signed off): 30 passed; failed: levels
        fail azp_engine: .../release/azp_engine/report.json says FAIL

A release counts the design's own bench alone, and the engine's is the
top's, so the engine's bench, an extra bench in the whole runs, leaves its
draw (run 011). The top fails only by reading that verdict. The figures
of both release runs equal those recorded in ``runs/signoff.csv``.

The kit's extra DRC rules were run on this run's top in a run of their own
with the command line of ``make drc-extra-top`` (``--only drc -j 4``),
beside the end of the run and the release runs. They passed: 862 rules, 0
markers, 4,451 s, with the engines and the table SRAMs as black boxes. On
the engine they passed in run 048, whose layout this run rebuilt equal in
content.

The kit's density rules were run on this run's engine with the command line
of ``make density-engine`` (656 s). No window is over a maximum density,
and 12 minimum rules are missed, as in run 045, since the block carries no
fill. The same run on the top was started and had not ended when this
record was written, so it is not counted.
