040 Both levels rebuilt from a clean build folder
=================================================

The machine that held the databases of runs 034 to 039 was shut down, and
with it every database, GDS and report under ``build/``. Both levels were
built again from the committed files into an empty build folder, with 8
threads in every stage, as ``make signoff`` builds them. The engine's flow
repeated its earlier figures exactly up to its first ECO round, and two
changes followed from what the rebuilt levels showed.

Engine
------

Up to its detailed route, the engine repeated runs 033 and 034 to the
last figure: global route at -0.151 ns of setup (slow) and -0.684 ns of
total negative slack, 14,400 router violations after the first pass and 0
after 17 passes, 63 antenna nets repaired in two rounds, and 374,382 vias.
Its first ECO round reached +0.177 ns of setup and +0.033 ns of hold, as in
run 034.

That round now keeps unchanged cells in place (commit d9aa470, which came
after run 034) and routed 29 nets again. One of them, ``net5564`` at
``fanout4966/A``, came out over the antenna ratio on Metal3 (266.24
against 200), which the sign-off command's antenna check failed in a first
whole run, stopped once the cause was clear. The engine now takes a second
ECO round (5_4_eco) with antenna diodes, as the top does: it put in 2
diodes and one repair buffer, routed 2 nets again, and left no net over
the ratio, at +0.175 ns of setup (slow) and +0.032 ns of hold (fast).

Abstract with antenna areas
---------------------------

The engine's abstract now gives each of its 168 signal pins the gate and
diffusion area of the cells that its net reaches inside the engine, read
from the cells' and SRAMs' LEF (commit 0f3b002). On the top of run 039 the strict antenna
deck had found engine 2's ``param_word[24]`` input at a ratio of 1,315, a
long Metal3 wire reaching an input gate whose edge diode joins only through
Metal4, and neither the top's repair nor the sign-off command's antenna
check could see it, because the abstract gave the pin no gate area.

Top
---

A first top was built against the views of the engine's first ECO round.
The second round changed the views by up to 0.3 ps, so that top was stopped
in its ECO and the top was built again from synthesis against the final
views. The table below gives the flow's own figures of the final top.

==================  =========  =========  =========  =========  ===============
stage               setup      hold       setup      hold       other
                    slow (ns)  slow (ns)  fast (ns)  fast (ns)
==================  =========  =========  =========  =========  ===============
global route        -0.180     -0.066     +1.799     -0.032     antenna repair:
                                                                61, 9, 2, 0
detailed route      -0.405     +0.053     +2.096     -0.078     0 violations,
                                                                6 antenna nets,
                                                                15 capacitance
ECO round 1         -0.028     +0.112     +2.092     +0.023     clean
ECO round 2         +0.053     +0.125     +2.092     +0.031     clean
==================  =========  =========  =========  =========  ===============

The global route's antenna repair found 61 nets over its margin in the
first of its iterations and none after the fourth. Round 1 of the ECO put
10 diodes on the 6 antenna nets, buffered 21 parameter-table SRAM outputs,
one clamp output and ``u_merge.out_data[50]``, sized 59 buffers, inserted
26 repair buffers and 80 hold buffers, and routed 358 nets again. Round 2
buffered one more SRAM output, inserted 4 repair buffers and 9 hold
buffers, and routed 32 nets again. The final setup margin is 42 ps more
than that of run 039.

Checks on the final data
------------------------

The results are given in the following table. The top's sign-off run took
every check but DRC, LVS and levels (``--only``, in its own folder), since
those three need the engine's whole run to have ended.

==============================  =============================================
check                           result
==============================  =============================================
engine whole sign-off run       ``SIGNOFF OPEN azp_engine``: 27 passed, open
                                mutants (25 of 30, its pending row); DRC 3
                                of 3 with the extra rules (5,709 s), LVS 10
                                of 10, antenna, slack 57 of 57 (setup
                                +0.175 ns, hold +0.032 ns), power 6.85 mW,
                                ir 0.013% (VDD) and 0.008% (VSS), gatesim 24
                                of 24, coverage 100% of lines and branches
top sign-off run, ``--only``    26 of 26 checks pass: slack 78 of 78 (setup
every check but drc, lvs,       +0.053 ns slow, hold +0.031 ns fast,
levels                          scan_shift +5.535 ns), electrical 37 of 37,
                                antenna (the engines' pins now with their
                                gate areas), grid, routing, placement,
                                macros, ir, power, gatesim 24 of 24, mutants
                                (top draw), coverage, equiv, crossings
top whole sign-off run          started after the engine's whole run had
                                ended; when this record was written its
                                DRC was still running, and the 27 checks
                                that had ended had passed, LVS (11 of 11),
                                power
                                (39.5 mW, each engine at its own run's
                                6.85 mW) and ir (VDD_AZ 0.055% with the
                                engines' current) among them
UPF check                       pass, 119 of 119; both bad inputs fail
scan-shift-top, -engine         pass: all 20 chains at the top, the four
                                of the engine alone
bist-netlist                    pass, all ten SRAMs
fourstate-netlist               pass
floorplan-check on 6_final      pass
flat-timing                     pass: setup +0.053 ns (slow), hold +0.031 ns
                                (fast); into the engines +0.088 ns setup and
                                +0.403 ns hold, out of them +0.452 ns and
                                +0.114 ns; its bad input fails
combined-ir                     pass: 0.109% on VDD_AO, 0.085% on VDD_AZ
                                and 0.154% on VSS at 1.25 times the power,
                                from the top's whole run and the engine's;
                                its bad input fails
antenna-strict-top              pass (1 hour 15 minutes): no gate over 220;
                                four gate shapes at 200.2 and 200.5 on
                                Metal4, within the check's 220; engine 2's
                                ``param_word[24]`` is no longer listed; its
                                bad input fails
==============================  =============================================
