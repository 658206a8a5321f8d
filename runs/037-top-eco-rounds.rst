037 Top rebuilt with two ECO rounds
===================================

The top was built again from its floorplan against the final engine views
of run 034 (RTL 59f942d; flow at commit 8b08640 up to the detailed route
and 98521a3 for the ECO), to clear the misses of runs 035 and 036. Its final database comes from the second of two ECO
rounds.

Causes and fixes
----------------

Hold repair in the ECO of run 035 had put seven delay cells between engine
outputs and their clamps (``hold2866`` on ``u_engine2/cell_data[0]`` and six
more), which the UPF check found. The nets from the engines' outputs are now
kept out of repair in every top stage, and released only while diodes are
added, since a diode cannot join a dont_touch net (ODB-0373). Pin swapping
ignores the flag and stopped placement with the same error, so the top's
timing repair runs without it. The UPF check now accepts antenna diodes on
those nets and either input of a clamp gate, because repair had swapped the
inputs of ``u_clamp3.g_bit[0].u_gate`` and ``u_clamp1.g_bit[24].u_gate``. A
second bad input, a delay cell ahead of a clamp, fails it.

The same swap explains the four-state miss of run 035. The bench read the
clamp enable at pin B of each engine's bit-0 clamp, which on engine 3 carried
``beat_ready``. The netlist preparation now finds the enable pin of each
clamp. With that alone, the bench passed on the netlists of run 035.

The row just above the southwest keep-out had its lower rail within a via's
reach of the keep-out's obstructions, so pdngen left that VSS rail without
vias. Rows over the keep-out's width now start 3 um clear of it.

In the ECO, the nets that repair changes lose their extracted parasitics. A
new net has none, so repair_design drove 1.5 mm of spine wire with
``sg13g2_buf_1`` (443 fF). The ECO now inserts only ``sg13g2_buf_4`` and
larger until hold repair. In the first try of this run, fanout repair then
took ``sg13g2_dlygate4sd3_1`` as the smallest buffer left, 1.8 ns each on a
BIST address (-1.656 ns of setup), so the delay cells are barred with the
small buffers. repair_design also leaves the nets that a macro drives, where
the parameter tables' read data reached 80 fF against the SRAM's 60 fF, and
the ECO now puts a buffer beside each such pin. Diodes go in for the nets
that the detailed route left over the antenna ratio, and a second round
repairs on the first round's extracted wires.

Stages
------

The table below gives the flow's own figures at each stage.

==================  =========  =========  =========  =========  ===============
stage               setup      hold       setup      hold       other
                    slow (ns)  slow (ns)  fast (ns)  fast (ns)
==================  =========  =========  =========  =========  ===============
after the tree      +0.047     -          -          -          10,769 cells,
                                                                hold +0.031
global route        -0.180     -0.066     +1.799     -0.032     no overflow
detailed route      -0.405     +0.053     +2.096     -0.078     0 violations,
                                                                5 antenna nets
ECO round 1         -0.016     +0.107     +2.099     +0.014     2 capacitance,
                                                                6 antenna nets
ECO round 2         +0.072     +0.123     +2.097     +0.021     2 capacitance,
                                                                6 antenna nets
==================  =========  =========  =========  =========  ===============

The detailed route reached 0 violations after 17 passes in 50 minutes (8
threads). Round 1 buffered 13 SRAM outputs, sized 59 buffers, inserted 9
diodes and routed 1,212 nets again; round 2 buffered one more SRAM output,
sized 6 buffers, inserted 9 diodes and routed 326 nets.

Checks on the final top
-----------------------

The sign-off command was run with ``--only timing`` and with
``--only placement,macros,grid,routing,antenna,lvs,levels,power,ir``, each
into a folder of its own. Its DRC was not run (run 036). The results are
given in the following table.

==============================  =============================================
check                           result
==============================  =============================================
slack                           setup +0.072 ns (slow), hold +0.021 ns
                                (fast), every mode; fails only on the
                                pending hold row, which is removed
electrical                      2 pins over capacitance at the slow corner:
                                ``u_merge.out_data[50]`` 337 fF (300),
                                table 1 ``A_DOUT[28]`` 65.15 fF (64)
antenna                         6 nets, up to 1,070 against 200, on Metal3
grid                            pass; fails only on the pending VSS row,
                                which is removed
lvs                             pass, 11 of 11
levels                          open: the engine's run is OPEN
placement, macros, routing,     pass
power, ir                       pass; 39.5 mW at the workload
UPF check                       pass, 119 of 119
fourstate-netlist               pass: 14,333 cycles checked, 532 output
                                beats equal to the model, 102.5 us
scan-shift-top                  pass, all 20 chains
bist-netlist                    pass, all ten SRAMs
flat-timing                     pass: setup +0.072 ns, hold +0.030 ns
                                (fast); across the engine edge +0.240 ns
                                and +0.095 ns at worst
combined-ir                     pass: at 1.25 times the workload's power
                                0.109% on VDD_AO, 0.085% on VDD_AZ and
                                0.154% on VSS
floorplan-check on 6_final      pass, once its layer items read the final
                                DEF (they had read placed layouts only)
==============================  =============================================

The combined drop script divided by the ground rail's supply of 0 V and
stopped on its first run here; the ground bounce now counts against the
power rails' supply. The floorplan check's layer items now read a routed
level's signal layers from its final DEF, and fail on a copy of the engine's
DEF with one signal wire moved to TopMetal1.

Still open
----------

The six antenna nets are new ones: each round inserted diodes for the nets
that the previous route left, and its own routing of the touched nets left
others. The ECO routes the nets of every moved cell, and its detailed
placement moved neighbours of the new cells. A third round was tried on a
copy of the final database, with the cells that repair left as they were
locked around that placement. It routed 14 nets again instead of 326 and
left no antenna net, with setup +0.074 ns and hold +0.030 ns (fast) in the
flow's figures. The ECO now locks them in every round; the final top of
this run was made before that change. The third round still left two pins
over capacitance: ``u_merge.out_data[50]`` and ``A_DOUT[18]`` of table 1,
which reached 0.07 pF without being routed again. The two
capacitance misses are a flop's output net to its port, which repair_design
leaves, and one SRAM pin that went over in the second round. The grid's
off-grid TopVia2 arrays (run 036) are not fixed, and the top's DRC has not
been run on this layout.
