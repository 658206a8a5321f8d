047 Release candidate, first run
================================

The first release candidate was a whole ``make signoff`` from a clean clone
of commit 813c7f5 on this machine (15 cores), command version 1.6d::

    make final-engine                     # engine to GDS, 14 threads
    make signoff SIGNOFF_RECORD=--record

The engine was built by the first command (2,174 s) and ``make signoff``
found its stages up to date, since their inputs were the same files. The
three groups then took 82 minutes. The run's folders were lost with the
machine after it ended, so the figures below come from the reports as they
were read at the time. No log or report of this run is kept.

Verdicts
--------

``SIGNOFF PASS azp_engine: 29 passed`` after 858 s. ``SIGNOFF FAIL
azp_top: 29 passed`` after 1,129 s, with ``antenna`` failed on one net.

The top's antenna check failed on ``net2748``, whose five gate pins
(``_5297_/A`` among them, a ``nor2``) reach a cumulative ratio of 292.14
against 200 on Metal4. The top's ECO reports show how the net was left:

=========  ===============  ===============  =============
round      setup after      hold after       antenna nets
=========  ===============  ===============  =============
5_3        -0.007 ns        -0.026 ns        6 (9 before)
5_4        +0.080 ns        +0.031 ns        2
5_5        (not changed)    (not changed)    1 (2 diodes)
=========  ===============  ===============  =============

The third round placed two diodes and left ``net2748``. The fix, a fourth
round that repairs the nets the third round leaves (commit 18cacb0), needs
the top's ECO and final stage again, and was run in run 048.

Figures
-------

The figures of the run are given in the following table.

==============================  ==============================  ==============================
check                           engine                          top
==============================  ==============================  ==============================
slack, setup (slow, RC max)     +0.175 ns                       +0.080 ns
slack, hold (fast, RC min)      +0.032 ns                       +0.030 ns
power at the workload           6.85 mW                         39.42 mW
cells after synthesis           48,432                          6,846
antenna                         pass                            fail, ``net2748`` 292.14 on
                                                                Metal4
==============================  ==============================  ==============================

The own checks on the same final data gave the following results.

===========================  =========  ======================================
check                        result     figures
===========================  =========  ======================================
antenna-strict-top           fail       2 gate shapes at 293.1 on Metal4 at
                                        (1605.67, 1365.36) and (1605.67,
                                        1366.92), on ``net2748``; 4 notes at
                                        200.2 and 200.5 within the 220
                                        allowed; no gate at the table SRAMs'
                                        clock pins over 200
combined-ir                  pass       0.113% VDD_AO, 0.085% VDD_AZ, 0.159%
                                        VSS at 1.25 times the power
flat-timing                  pass       func setup +0.080 ns, hold +0.126 ns
                                        (slow) and +0.030 ns (fast); into the
                                        engines +0.809 and +0.403 ns, out of
                                        them +0.515 and +0.118 ns;
                                        scan_shift setup +5.441 ns
scan-shift-top               pass       20 chains, capture passes,
                                        ``az_switch_en`` and power good high
                                        in all 4,762 cycles
scan-shift-engine            pass       4 chains
bist-netlist                 pass       all ten SRAMs
fourstate-netlist            pass       2,059 always-on flops known
floorplan-check-final        pass       utilization 54.0%, keep-out empty,
                                        40 um channel, taps 5, 5 and 10, 20
                                        chains
check-upf-final              pass       119 of 119
handoff-check                pass       34 read-back lines
===========================  =========  ======================================

Each bad input failed, as it must. The diode beside each table SRAM clock
pin (commit 1f8fe74) removed the strict deck's miss of run 044 at 232.6.
The top's setup slack fell from +0.176 ns (run 044) to +0.080 ns. Its worst
path was not read in this run.
