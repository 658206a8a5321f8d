039 Top rebuilt with the grid and ECO fixes
============================================

The top was built again from its power grid (flow at commit 7393eb9),
against the final engine views of run 034, to take in the changes that
followed runs 036 to 038: the grid's engine-pin vias on the manufacturing
grid, cells that repair left alone locked around the ECO's detailed
placement, and two new ECO steps. The stages before the grid were unchanged
and were not run again.

Causes and fixes
----------------

``u_merge.out_data[50]`` drove 1.07 mm to its port buffer with 337 fF
against a limit of 300 fF. repair_design judges a net that keeps its
extracted parasitics by its Steiner estimate, which is lighter than the
routed wire, so two rounds left it. The ECO now puts a buffer beside each
cell output that the extracted wires put over its limit.

The parameter tables' SRAM outputs allow 64 fF, and a pin just under that
went over once its neighbours had been routed again (``A_DOUT[28]``, and
``A_DOUT[18]`` in a trial round). The ECO now also buffers every table
output above 57 fF, 90% of the limit, at any corner. A trial round on the
final top of run 037 with both steps left no pin over its limit and no
antenna net (setup +0.076 ns, hold +0.031 ns fast, in the flow's figures).

Stages
------

The table below gives the flow's own figures at each stage.

==================  =========  =========  =========  =========  ===============
stage               setup      hold       setup      hold       other
                    slow (ns)  slow (ns)  fast (ns)  fast (ns)
==================  =========  =========  =========  =========  ===============
detailed route      -0.405     +0.053     +2.096     -0.078     0 violations,
                                                                5 antenna nets,
                                                                15 capacitance
ECO round 1         -0.029     +0.111     +2.095     +0.022     1 antenna net
ECO round 2         +0.011     +0.129     +2.095     +0.029     clean
==================  =========  =========  =========  =========  ===============

The detailed route reached 0 violations after 17 passes. Round 1 buffered
22 SRAM outputs and ``u_merge.out_data[50]``, sized 59 buffers, inserted 26
repair buffers, 80 hold buffers and 9 diodes, and routed 357 nets again in
14 minutes (1,212 nets in about 2 hours in run 037, before the locking).
Round 2 buffered one more SRAM output, inserted 4 repair buffers, 7 hold
buffers and a diode, and routed 30 nets in 13 minutes. The detailed route
and the ECO took 70 minutes with 8 threads.

The final setup figure is 61 ps below that of run 037. The worst path at
the slow corner now runs from the merge's read pointer to
``u_merge.out_data[9]``, through its output select and a fanout tree with
four ``sg13g2_buf_1`` in a row. It meets its constraint, and sizing those
buffers is the next step for setup margin.

Checks on the final top
-----------------------

The final top was given a whole ``signoff run -j 4 --record`` on commit
e211377, with the kit's extra DRC rules, and the project's own checks. The
machine was shut down 2 hours 30 minutes into the whole run, while the DRC's
latch-up job of the extra rules was still running. Every other check of the
run had ended by then, and their results, read from its output before the
shutdown, are given in the following table with the project's own checks.
The databases, the GDS and the run's reports were lost with the machine, so
its ``--record`` figures were never written.

==============================  =============================================
check                           result
==============================  =============================================
whole sign-off run              not ended: no verdict (the machine was shut
                                down during the DRC)
slack                           setup +0.011 ns (slow, func, engines_off and
                                mbist), +5.535 ns in scan_shift; hold
                                +0.029 ns (fast)
electrical, antenna             failed only on their pending rows: nothing
                                failed under them, and both rows are now
                                removed from ``signoff/pending``
drc                             not ended: the latch-up job of the extra
                                rules was still running after 2.5 hours;
                                no marker report was read
lvs, grid, routing, ir          pass (lvs 11 of 11, ir 0.115% worst)
gatesim, mutants, coverage      pass (24 of 24; 28 of 30 and 15 of 20;
                                98.5% of lines, 98.3% of branches)
levels                          open: the engine's run is OPEN
UPF check                       pass, 119 of 119
fourstate-netlist               pass: 14,333 cycles checked, 532 output
                                beats equal to the model
scan-shift-top                  pass, all 20 chains
bist-netlist                    pass, all ten SRAMs, within 41.0 us
flat-timing                     pass: setup +0.011 ns (slow), hold +0.029 ns
                                (fast); into the engines +0.059 ns setup and
                                +0.403 ns hold, out of them +0.442 ns and
                                +0.110 ns
combined-ir                     pass: 0.109% on VDD_AO, 0.085% on VDD_AZ
                                and 0.154% on VSS at 1.25 times the power
floorplan-check on 6_final      pass
antenna-strict-top              fail: engine 2's ``param_word[24]`` input
                                buffer at a ratio of 1,315 on Metal3; two
                                inputs at 200.2 and 200.5, within the
                                check's 220
==============================  =============================================

The strict antenna deck is the kit's deck with a net's diode counted only
once the metal so far reaches it. It was run on the final top's GDS with
the commands of ``make antenna-strict-top`` (1 hour 14 minutes, 4 GB). The
one input over the ratio is reached by a long Metal3 wire from the
distributor, while the diode beside the engine's pin joins the net only
through Metal4, so during manufacture the Metal3 wire charges the input
gate alone. The sign-off command's antenna check leaves the engines' inputs
out, since the engine's abstract carries no gate area, and so did the
top's own antenna repair. The same input, at the same ratio, was found on
the top of run 037, where the check also failed on the six nets that the
sign-off command had listed, so the check has been seen to fail on a real
layout as well as on its bad input. Gate areas on the engine's inputs in
the top's copy of its abstract would let the top's repair see such nets.
