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
Interface).

1. Views
========

The hand-off views are listed in the following table. The build writes them
under ``build/``; none of them is committed.

==================== =============================================== ==============
View                 Content                                         State
==================== =============================================== ==============
UPF                  ``upf/azp_top.upf``, domains PD_AO and PD_AZ    written
constraints          ``constraints/azp_top.<mode>.sdc`` and the      written
                     environment and port files
engine LEF           abstract with TopMetal1 supply pins and pin     final design
                     antenna areas
engine Liberty       one view per corner, each from its own session  final design and
                                                                     its SPEF
GDS                  of ``azp_top``, engines merged                  built by
                                                                     ``make final-top``
top LEF              abstract of ``azp_top`` with its TopMetal2      built by
                     supply taps and pin antenna areas; every layer  ``make
                     obstructed except over the keep-out             abstract-top``
top Liberty          one view per corner, each from its own          built by
                     session, from the final top and its SPEF        ``make
                                                                     abstract-top``
netlist, SPEF        of ``azp_top`` and ``azp_engine``               built by the final
                                                                     and ECO stages
==================== =============================================== ==============

The top's LEF covers each of Metal1 to TopMetal2 with an obstruction over
the whole outline, cut only around the 200 x 200 um keep-out, which it
leaves open on every layer. A chip router therefore takes the block as
closed; routing across it on TopMetal2 between the straps needs the strap
shapes from the GDS or the DEF. Each signal pin carries the gate area of the
cell inputs and the diffusion area of the cell outputs and diodes that its
net reaches inside the block, so the chip's antenna check sees them.

The top's Liberty views hold the block's own arcs with no source latency.
Their clock tree arcs give the insertion delay from the ``clk`` port to the
earliest and latest sink: 1.86 and 5.02 ns at the slow corner, 1.17 and
3.26 ns at the typical corner, 0.76 and 2.30 ns at the fast corner (views of
run 042); for ``ring_clk`` 1.21 and 1.31 ns at the slow corner. A chip
timing run that reads these views sees the block's insertion delay through
these arcs.

2. Supplies
===========

VDD_AO feeds the top and must stay on whenever the chip is on, because it
holds the parameter tables and the ring state. VDD_AZ feeds the four engines
through the board's load switch, whose enable is ``az_switch_en``. Both rails
are 1.2 V nominal and VSS is common. Each supply enters at TopMetal2 taps on
the north and south edges: five for VDD_AO, five for VDD_AZ and ten for VSS.
The block's share of the static drop is 1.6% per rail at the full-rate
workload's power, 1.2% in the top and 0.4% in the engines. The chip grid must
hold its own drop to the taps within the rest of the chip's budget.

The board must raise ``az_power_good`` only when VDD_AZ is within its limits,
and lower it at once when the rail falls. The sequencer waits for a low power
good before it raises the switch, so a board whose power good stays high for
a while after the switch opens only delays the next power-up.

3. Floorplan
============

The block is a rectangle with a 200 x 200 um keep-out at its southwest corner
for the process and temperature monitor. No cell, wire or pin of the block
lies in the keep-out. The sample link enters on the west edge next to the
upstream store controller, the output stream and the switch enable leave on
the east edge towards the formatter, and the ring enters on the north edge.
The block routes signals up to Metal5 and uses TopMetal1 and TopMetal2 for
its grid. Chip routing may cross it on TopMetal2 only where the block's
straps leave room, which the DEF and the GDS give; the LEF closes every
layer but over the keep-out (section 1).

4. Clocks and Resets
====================

``clk`` is 140 MHz and ``ring_clk`` 25 MHz, asynchronous to each other. The
scan shift runs both at 25 MHz. ``rst_n`` and ``ring_rst_n`` are asynchronous
and act alone, with the effects given in the specification (AZP Azimuth
Processor: Specification, section 5). A ring frame must start at least two
``ring_clk`` cycles after ``ring_rst_n`` rises.

5. Test
=======

``scan_mode`` high holds every reset inactive, opens the clamps and the
engine clock gates, and forces ``az_switch_en`` high, so the engines keep
their supply through the whole scan test. The twenty chains enter and leave
on the west edge. Memory BIST is started and read over the ring.
