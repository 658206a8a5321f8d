044 Whole sign-off runs of both levels and the own checks
=========================================================

Both levels of run 043 had their whole sign-off run, the engine first, each
from a clean checkout of its commit beside the build folder, command
version 1.6d::

    signoff run signoff/azp_engine.toml -j 5 --record      # commit 652224c
    signoff run signoff/azp_top.toml -j 6 --record         # commit 8c12f48

The configurations leave out the kit's extra DRC rules (run 045). The
engine's configuration and bench did not change between 652224c and the
top's commit.

Verdicts
--------

``SIGNOFF PASS azp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` after 2,564 s. The engine bench's new check of the
bank handover (run 011) brought the full mutant draw to 26 of 30, and the
pending row was removed.

``SIGNOFF PASS azp_top: 30 passed; not applicable: frozen, rebuilt,
faults, record`` after 1,942 s. Its ``levels`` check read the engine's
report above as PASS. Both levels are signed off on this build, by runs
from two commits of the same flow; the release candidate, one
``make signoff`` from a clean clone, has not been run (see below).

==============================  ==============================  ==============================
check                           engine                          top
==============================  ==============================  ==============================
drc                             pass, 590 rules, 0 markers,     pass, 590 rules, 0 markers,
                                2,055 s (SRAMs as black boxes)  1,931 s (engines and SRAMs as
                                                                black boxes)
lvs                             pass, 10 of 10                  pass, 11 of 11: 291,129
                                                                instances, 10,397 nets, 171
                                                                ports
slack, setup (slow, RC max)     +0.175 ns (func)                +0.176 ns (func, ``loss_flag``
                                                                to a clock gate enable)
slack, hold (fast, RC min)      +0.032 ns                       +0.031 ns
table SRAM read path                                            +0.809 ns (+0.053 in run 041)
electrical                      pass, 28 of 28                  pass, 37 of 37 (worst slew
                                                                0.481 ns against 0.595)
ir                              VDD 0.013%, VSS 0.008%          VSS 0.118%, VDD_AO 0.091%,
                                                                VDD_AZ 0.055%
power at the workload           6.85 mW                         39.40 mW
mutants, full and control       26 of 30, 19 of 20              28 of 30, 15 of 20
coverage, lines and branches    100%, 100%                      98.5%, 98.3%
gatesim                         24 of 24                        24 of 24
goals                           die area 1,747,900 um2          die area 9,297,200 um2,
                                                                68 cycles a range bin
==============================  ==============================  ==============================

Every other check passed at both levels: lock, design, size, structure,
bench, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
parasitics, corners, clocks, sdc, constrained and exceptions. The top's
worst setup path is no longer a table SRAM read: with the SRAMs clocked
beside their capture gates (run 043) that path has +0.809 ns, and hold at
the SRAMs' inputs is +0.041 ns at the fast corner. The top's runs on the
layout before its last ECO fix found one slew miss (0.613 ns at a table
SRAM's ``A_BIST_DIN[61]`` against 0.595 ns), which the ECO's new sizing
rule removed; that run was stopped and is not counted.

Own checks
----------

The project's own checks ran on the same final data, from commit 8c12f48,
in the groups that ``make signoff`` uses (``scripts/run_steps.sh``).

The results are given in the following table. Each check with a bad input
was seen to fail on it.

===========================  =========  ======================================
check                        result     figures
===========================  =========  ======================================
floorplan-check-final        pass       engine utilization 54.0%, keep-out
                                        empty, 40 um channel, taps 5, 5 and
                                        10, 20 chains complete
check-upf-final              pass       119 of 119 items; both bad netlists
                                        fail
scan-shift-top               pass       20 chains traced and shifted,
                                        capture passes, ``az_switch_en`` high
                                        and power good high in all 4,762
                                        shift and capture cycles (266 s)
scan-shift-engine            pass       4 chains of 1,330 and 1,331 flops
                                        (105 s)
scan-shift-bad,              fail, as   tied scan input refused; switch
scan-shift-switch-bad        they must  enable without its ``scan_mode``
                                        term falls in scan
bist-netlist                 pass       all ten SRAMs tested and passed
                                        (208 s); its bad input fails
fourstate-netlist            pass       2,059 always-on flops known through
                                        reset, power cycles and a power-good
                                        loss (681 s)
fourstate-netlist-bad        fail, as   each bad input fails (665 s)
                             it must
flat-timing                  pass       setup +0.170 ns (slow), hold
                                        +0.031 ns (fast) in every mode; into
                                        the engines +0.797 and +0.363 ns, out
                                        of them +0.678 and +0.105 ns
combined-ir                  pass       0.114% VDD_AO, 0.085% VDD_AZ, 0.158%
                                        VSS at 1.25 times the power
antenna-strict-top           fail       2 gate shapes at 232.6 on Metal3, at
                                        table 1's SRAM clock input; 4 at
                                        200.2 and 200.5 within the 220
                                        allowed
antenna-strict-bad           fail, as   a report with one gate at 221.5
                             it must
===========================  =========  ======================================

The strict antenna deck, which counts a diode only where the metal so far
reaches it, fails at the clock input of table 1's SRAM. That net is new: it
runs from the clock tap buffer that run 043 placed 26 um below the pin to
the pin, and the SRAM's clock gate is small enough that its Metal3 wire
alone gives a ratio of 232.6. The sign-off command's antenna check, which
reads the SRAM's gate area from its LEF, passes on the same top. A diode
beside each table SRAM's clock pin at the tap is the fix; it changes the
top's tree stage and everything after it, and was not built. The miss is
listed in ``signoff/pending``.

Time of make signoff
--------------------

``make signoff`` has not been run whole on these files. Its groups were set so
that each level's sign-off runs beside the next step that does not need it,
and the extra DRC rules left it. The stage times measured with 8 threads
give the following estimate of its length on this machine.

=====================================================  ===========  ==================
step                                                   minutes      measured in
=====================================================  ===========  ==================
engine synthesis, placement, tree, global route        12           run 040
engine detailed route with antenna repair              105          run 040
engine ECO rounds, final stage, GDS, views             47           run 043
top build to its views, beside the engine's run        90 to 107    runs 040 and 043
(engine's whole run: 43)
top's whole run beside the strict antenna deck and     75           run 044
the simulations of the final netlists (top's run: 32)
flat timing, combined drop, hand-off read-back         15           run 044
total                                                  345 to 362
=====================================================  ===========  ==================

The estimate is over the five hours that are asked of it. The engine's
detailed route is the largest step: its first pass took 67 minutes, 30 of
them in two passes over the last 54 violations, and the antenna repair
after it a second route of 38 minutes. The engine builds alone in the first
group, so it could take 14 threads, and its antenna diodes could go in at
global route as the top's do. Either changes the engine's layout and needs
a clean rebuild and its own sign-off, which have not been run.
