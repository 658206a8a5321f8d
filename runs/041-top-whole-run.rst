041 Whole sign-off run of the top, every check ended
=====================================================

The top's whole sign-off run of run 040 was stopped with the machine while
its DRC was still running. This run repeats it on the same final layout
(the top of run 040, built by the flow at commit fb8e447, against the
engine of run 040), with the project files at commit be01f34 and the
command's version 1.6d::

    signoff run signoff/azp_top.toml -j 10 --record

It started after the engine's whole run of run 040, whose report (DRC and
LVS passed on the same engine GDS) lets the top take each engine as a
black box in DRC and LVS. Nothing was built again for it.

Verdict
-------

``SIGNOFF OPEN azp_top (not signed off): 29 passed; open: levels``. The
only open check is ``levels``, which reads the engine's report: that run is
OPEN on the engine's full mutant draw (25 of 30, its row in
``signoff/pending``). Every other check passed, DRC with the kit's extra
rules among them. The run took 3 hours 10 minutes, of which DRC 11,431 s.

==============================  =============================================
check                           result
==============================  =============================================
drc                             pass, 3 of 3 items: 0 shapes of the database
                                missing from the GDS, 0 cells differ, 862
                                KLayout rules with 0 markers; the engines
                                and the kit's 256x64 SRAMs are black boxes;
                                the kit's density rules were not run (no
                                metal fill at this level, see below)
lvs                             pass, 11 of 11: 289,973 instances, 10,635
                                nets and 188 ports compared; 0 opens, 0
                                shorts, 0 faults at the engines' and SRAMs'
                                edges
slack                           pass, 78 of 78: setup +0.053 ns (func,
                                engines_off and mbist, slow, from a table
                                SRAM's ``A_DOUT[55]`` to its capture
                                register), hold +0.031 ns (fast),
                                scan_shift setup +5.535 ns, recovery
                                +1.899 ns (slow)
electrical                      pass, 37 of 37: worst capacitance 291.7 fF
                                against 300 (``u_merge.out_data[25]``),
                                worst slew 0.505 ns against 0.595 (a table
                                SRAM's BIST data input)
antenna, routing, grid,         pass
placement, macros, parasitics
ir                              pass: VSS 0.115%, VDD_AO 0.088%, VDD_AZ
                                0.055% (limit 1.2%)
power                           pass: 39.53 mW at the workload, each engine
                                at the 6.846 mW of its own run
gatesim, bench, equiv, rtl,     pass (gatesim 24 of 24)
crossings, structure
mutants                         pass: 28 of 30 (93%) full draw, 15 of 20
                                (75%) control draw
coverage                        pass: 98.5% of lines, 98.3% of branches
clocks, sdc, constrained,       pass
exceptions, corners
levels                          open: the engine's report says OPEN
==============================  =============================================

DRC jobs
--------

The deck ran as nine KLayout jobs, four at a time, one thread each. The
times below are from their logs.

==========================  ==========  ==========
job                         seconds     markers
==========================  ==========  ==========
front end (tables)          405         0
back end (main table)       369         0
wells (nwell, nbulay)       977         0
extra rules, part 0         6,605       0
extra rules, part 1         1,716       0
extra rules, part 2         666         0
extra rules, part 3         656         0
extra rules, part 4         10,459      0
extra rules, part 5         500         0
==========================  ==========  ==========

Part 4 of the extra rules, which holds the latch-up rules, took 2 hours 54
minutes at the top against 88 minutes in the engine, and set the run's
length. The engine's whole run of run 040 took 5,709 s of DRC.

What the run did not check
--------------------------

* The kit's density rules: neither level carries metal fill, and the
  configurations leave ``[decks] density`` off, so the command notes
  "density was not checked". The fill and its density check are left to
  the chip that takes the block.
* Inside the engines and the kit's SRAMs: black boxes here, the engines
  checked by their own run.

Own checks
----------

``make combined-ir`` was run again on this run's drop analysis and the
engine's: 0.109% on VDD_AO, 0.085% on VDD_AZ and 0.154% on VSS at 1.25
times the power, as in run 040. The other own checks of run 040 read the
same final data and were not repeated.
