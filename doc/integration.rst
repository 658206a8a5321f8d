..
   ===========================================================================
   integration.rst : AZP integration notes
   ===========================================================================

###################################
AZP Azimuth Processor: Integration
###################################

AZP is a hard block for the quicklook chip, with the always-on top and four
engine partitions placed inside it. These notes give what chip integration
needs beyond the ports of the interface description (AZP Azimuth Processor:
Interface). Figures name the run that measured them (``runs/``).

1. Views
========

``make handoff`` writes every view below from each level's final database
into ``build/azp_top/handoff/`` and ``build/azp_engine/handoff/``, and
``make handoff-check`` reads each one back. Nothing under ``build/`` is
committed. The views of the following table were built and read back in
run 068 from its own layouts.

==================== ===================================== ===================================== ===================
View                 Top (``azp_top``)                     Engine (``azp_engine``)               Corner or mode
==================== ===================================== ===================================== ===================
GDS                  ``azp_top.gds``, engines and SRAMs    ``azp_engine.gds``                    
                     merged
LEF abstract         ``azp_top.lef``: 168 signal pins      ``azp_engine.lef``: 168 signal pins,  
                     with antenna areas, one port each     VDD and VSS on TopMetal1
                     for VDD_AO, VDD_AZ and VSS
Liberty              ``azp_top_{slow,typ,fast}.lib``       ``azp_engine_{slow,typ,fast}.lib``    one per corner,
                                                                                                 each from a
                                                                                                 session of its own
netlist              ``azp_top.v`` (simulation),           ``azp_engine.v``, ``azp_engine_pg.v``
                     ``azp_top_pg.v`` (supply pins)
SPEF                 ``azp_top_rcmax.spef``,               ``azp_engine_rcmax.spef``,            RC max at slow,
                     ``azp_top_rcmin.spef``                ``azp_engine_rcmin.spef``             RC min at fast
SDC                  ``azp_top.<mode>.sdc``                ``azp_engine.<mode>.sdc``             top: func,
                                                                                                 engines_off,
                                                                                                 scan_shift, mbist;
                                                                                                 engine: func,
                                                                                                 scan_shift, mbist
UPF                  ``azp_top.upf`` (PD_AO and PD_AZ)     none: the engine is PD_AZ of the top
==================== ===================================== ===================================== ===================

The SDC files are written from the final databases with the clock tree in
place, so the mean clock arrivals that the project's constraints take from
the sign-off command's helper are numbers in them. The head of each file
names the database and the arrivals. The SPEF files are the flow's own
extraction of the final database with the kit's nominal rules, with
capacitance scaled by 1.12 and 0.88 as sign-off does.

The flow, the sign-off runs and the Liberty views read the kit's
standard-cell Liberty, revision 0.1.4, from run 064 on, and every figure
of these notes from run 064 on rests on it. The figures of run 063 and
earlier rest on the flow platform's copy, revision 0.1.3, which times the
same paths about 3% faster.

The top's LEF covers each of Metal1 to TopMetal2 with an obstruction over
the whole outline, cut only around the 200 x 200 um keep-out, which it
leaves open on every layer. Each signal pin carries the gate area of the
cell inputs and the diffusion area of the cell outputs and diodes that its
net reaches inside the block, so the chip's antenna check sees them.

2. Supplies
===========

VDD_AO feeds the top and must stay on whenever the chip is on, because it
holds the parameter tables and the ring state. VDD_AZ feeds the four engines
through the board's load switch, whose enable is ``az_switch_en``. Both rails
are 1.2 V nominal and VSS is common. Each supply enters at TopMetal2 taps on
the north and south edges, all taps of a rail being shapes of one port named
after it. The taps and the currents over the full-rate window of the
workload, where all four engines stream (typical corner, run 068), are
given in the following table.

======== ===================== ================= ==================
Rail     Taps (south, north)   Power (mW)        Current (mA)
======== ===================== ================= ==================
VDD_AO   3, 2                  16.1              13.4
VDD_AZ   2, 3                  334.9             279.1
VSS      5, 5                                    292.5
======== ===================== ================= ==================

The specification gives the block 2% of static drop per rail at 1.25 times
the workload's power, from its taps to its cells, shared as 1.2% in the top
and 0.4% in the engines. At 1.25 times the power the block drops 0.147% on
VDD_AO, 1.026% on VDD_AZ and 0.577% on VSS (``make combined-ir``, run
068). The chip's grid adds its own drop up to the taps, which the block's
budget does not cover, so the chip must hold the taps within its own
supply budget with every tap of a rail connected. The engines' power is
that of the engine's own sign-off run, 83.72 mW each, and the top's
16.1 mW includes the parameter tables.

3. Power Sequence
=================

The board's load switch and power good must follow the sequencer
(specification, section 4):

1. ``az_switch_en`` rises only after the sequencer has seen
   ``az_power_good`` low, so the board must lower power good whenever
   VDD_AZ is off, and may hold it high while the rail is still charged.
2. The board raises ``az_power_good`` only when VDD_AZ is within its
   limits. The sequencer waits 64 cycles of steady power good, then runs the
   engines' clocks in reset for 16 cycles and releases them.
3. At a power-down the sequencer drains the engines and the merge, closes
   the clamps, stops the engine clocks, asserts engine reset and then drops
   ``az_switch_en``.

If ``az_power_good`` falls while the engines should be powered, a loss flag
closes the clamps at once, without waiting for the synchronizer, and the
sequencer stops the pass, clears the merge lanes and the read-ahead, sets
``POWER_LOSS`` in the status, drops the switch and enters ``OFF``. The range
group in flight is lost, and the upstream resends from the group that the
status names. During scan (``scan_mode`` high) ``az_switch_en`` is held high
and the loss flag cannot be set, so the engines keep their supply.

4. Clocks and Port Timing
=========================

``clk`` is 140 MHz and ``ring_clk`` 25 MHz, asynchronous to each other. The
scan shift runs both at 25 MHz. ``rst_n`` and ``ring_rst_n`` are asynchronous
and act alone, with the effects given in the specification, section 5. At
power-on ``rst_n`` and ``ring_rst_n`` must be asserted together, because only
both together clear the ``NEXT_GROUP`` count and the registers of a ring
transfer. A ring frame must start at least two ``ring_clk`` cycles after ``ring_rst_n``
rises.

The block's clock insertion from its ports to its registers, as its Liberty
views give it (rising edge, run 068, Liberty 0.1.4), is listed in the
following table. The engines' registers are the latest ``clk`` sinks.

========  ======================  ======================
corner    ``clk`` earliest,       ``ring_clk`` earliest,
          latest (ns)             latest (ns)
========  ======================  ======================
slow      1.87, 4.87              1.12, 1.26
typical   1.17, 3.12              0.75, 0.87
fast      0.76, 2.18              0.55, 0.63
========  ======================  ======================

The chip must meet the port budgets of the specification (section 8.2),
which count from the mean clock arrival at the block's port registers. They
are listed in the following table with the load and driver that the block
was signed off with.

=========================================== ====== =========================== ========
Ports                                       Edge   Budget outside the block    Load
=========================================== ====== =========================== ========
``in_data``, ``in_valid``, ``in_ready``     west   2.9 ns                      10 fF
``out_data``, ``out_valid``, ``out_first``,  east   3.6 ns                      25 fF
``out_ready``, ``az_switch_en``
``ring_sel``, ``ring_in``, ``ring_out``     north  18 ns                       10 fF
``scan_in``, ``scan_out`` (scan shift)      west   10 ns                       10 fF
=========================================== ====== =========================== ========

Every input was driven by an ``sg13g2_buf_4``. ``az_power_good``,
``rst_n`` and ``ring_rst_n`` are asynchronous.

5. Floorplan and Top Metals
===========================

The block is a rectangle of 3,010.08 x 3,088.68 um with a 200 x 200 um
keep-out at its southwest corner for the process and temperature monitor.
No cell, wire or pin of the block lies in the keep-out. The sample link
enters on the west edge next to the upstream store controller, the output
stream and the switch enable leave on the east edge towards the formatter,
and the ring enters on the north edge.

The block routes signals on Metal1 to Metal5 and its grid on TopMetal1 and
TopMetal2 (specification, section 12). TopMetal1 carries the engines'
supply pins and the top's straps in the spine, the margins and beside the
array. TopMetal2 carries straps of all three nets over the whole outline,
10 um wide with 5 um between neighbours, and the taps at their ends. The
chip must not route over the block on Metal1 to TopMetal1. On TopMetal2 it
may route only in the gaps between the block's straps, whose shapes the GDS
and the DEF give; the LEF closes the layer. Over the keep-out every layer
is free.

6. Fill and Decap
=================

The block carries its own decap cells and density fill. Decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``) take about two thirds of the
rows' free sites, placed before detailed routing. The density fill lies in
the GDS alone, in the top cell of each level (``azp_engine`` inside each
engine, ``azp_top`` for the rest), on the kit's filler datatypes. It floats.
The LEF, DEF, netlists and database do not show it. Activ and GatPoly fill
lie only outside every cell. The engine has metal fill on Metal1 to
TopMetal1, under its abstract's obstructions, and no TopMetal2 fill. The
top fills Activ to TopMetal2 outside the engines, the table SRAMs and a
20 um halo around each. The southwest keep-out holds no fill on any layer.

The fill keeps 1 um from the wires of the clock nets, the boundary nets
and every net whose driver has less than 0.85 ns of setup slack, on their
own layer, and 0.5 um on the layers above and below. At the top the
guard takes only the top's own ports among the boundary nets. With this
fill the kit's density rules hold on both levels, apart from TopMetal2's
global minimum in the engine alone, which the top's straps meet over it
(run 055). The chip's fill may add fill beside the block, outside its
outline. It must not add fill over the block or in the keep-out, since the
block's density already meets the kit's rules and the block was timed with
its own fill only.

The parasitics and the timing views that are handed off come from the
database, without fill, and their files say so. ``make fill-timing`` adds
the fill to a copy of each level's database as a grounded net, extracts it
and times both levels flat and the engine alone. Grounded fill holds more
charge than floating fill, so these figures bound the fill's load from
above. The ECO sizes the drivers for that load. At the top, drive-1 cells
on nets over 80 fF go to drive 2 (``sg13g2_buf_1`` to ``sg13g2_buf_4``),
and small buffers on paths under 0.5 ns of setup slack to
``sg13g2_buf_4``. The engine, whose die has no area to spare, takes
drive-1 cells on nets over 100 fF to drive 2 (``sg13g2_buf_1`` to
``sg13g2_buf_2``), and a small buffer on a path under 0.5 ns to
``sg13g2_buf_4`` only where its net holds over 100 fF, to
``sg13g2_buf_2`` elsewhere. Every round but the last judges slew and
capacitance with 15% more capacitance; the last acts only on violations
without that allowance, and ``make fill-timing`` fails on any slew or
capacitance miss with the fill. With its fill the engine alone keeps
+0.207 ns of setup (+0.259 ns without) and +0.035 ns of hold at the fast
corner, with no slew or capacitance miss. Flat timing with both levels'
fill gives +0.291 ns of setup (+0.312 ns without) and +0.031 ns of hold
(run 068).

7. Test
=======

``scan_mode`` high holds every reset inactive, opens the clamps and the
engine clock gates, and forces ``az_switch_en`` high, so the engines keep
their supply through the whole scan test. The twenty chains enter and leave
on the west edge. Memory BIST is started and read over the ring.

8. Known Weaknesses
===================

The weaknesses known at hand-off are listed below. The README keeps the
same list with the runs that found them.

* ``signoff run --release`` fails on the engine: a release counts only the
  design's own bench, the top's, with which the engine's full mutant draw
  reaches 24 of 30 against 26. The engine's own bench, which sign-off runs
  as an extra bench, brings it to 26 of 30 in the whole runs.
* Release 1.0's setup margin is +0.080 ns at the top and +0.175 ns at
  the engine, on Liberty 0.1.3. On 0.1.4 the latest layouts keep
  +0.311 ns and +0.259 ns (run 068).
* The sign-off runs time the block without its fill. Release 1.0 carries
  no fill. On the layouts of run 068, with decap, fill and the ECO that
  holds its load (section 6), the engine with its fill grounded keeps
  +0.207 ns and the block flat +0.291 ns, and the strict antenna deck
  finds no gate shape over 200. Release 1.1 is not made.
* The LEF closes TopMetal2 over the whole outline, and no chip-level timing
  run has read the block's views.
* The hand-off SDC files name one reference register a clock for all three
  corners, a few picoseconds apart from the register that sign-off picks in
  each corner's session, at the port paths.
* The Liberty views list the supply pins as plain input pins.
* ``az_switch_en`` is held high during scan by one gate term on
  ``scan_mode``; a netlist without it fails the scan run, as it must.
