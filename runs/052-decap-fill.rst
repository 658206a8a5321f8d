052 Decap cells, density fill and timing with the fill
======================================================

Release 1.0 carries no fill. Both levels miss the kit's minimum densities
(runs 045, 050 and 051), and their timing was signed off without the fill's
capacitance. This run puts decap cells into the rows, adds a density fill
to each level's GDS, and times both levels with that fill. It was built in
steps on the release layout of run 050: the engine from its global route
on 10 threads (ECO) and 8 threads (detailed route), then the top from its
synthesis on the new engine views, on the project files that commit cd2bb5f
holds, apart from one line noted below.

Activ from the rows
-------------------

Every row of release 1.0 is closed with ``sg13g2_fill_1`` and
``sg13g2_fill_2``, and no device layer may cover a cell, so no fill stage
after routing can raise Activ. The final DEF of run 050 holds 762,135 um2
of filler cells in the engine and 1,012,755 um2 in the top. The Activ that
each cell carries inside its outline was measured on the kit's layouts and
is given in the following table.

==================  ==========  ============
cell                Activ       GatPoly
==================  ==========  ============
``sg13g2_fill_1``   15.7%       13.4%
``sg13g2_fill_2``   21.5%       23.5%
``sg13g2_decap_4``  40.8%       35.4%
``sg13g2_decap_8``  36.9%       35.0%
==================  ==========  ============

Decap cells therefore replace plain fillers. They go in at the start of the
detailed route stage, since the kit's M1.b breaks where a decap cell is
placed after routing. Every third one in a row is taken out again, which
leaves the ECO rounds room, and plain fillers close those gaps after the
route. The ECO keeps the decap cells and removes only the plain fillers. A
first ECO round stopped with DPL-0036, because a port buffer at the engine's
pins found no free site, so the ECO now also takes out every decap cell
within 15 um and 8 um of a new or resized cell. On the top the plain
fillers after the route overlapped the decap cells (DPL-0033, 198,569
overlaps), since the placer kept its view of the rows from the first filler
placement, and a legalization of the rows after the decap cells renews it.
That last change reached the top only; the engine of this run was routed
before it.

The floorplan check and the sign-off command count utilization over logic
cells and macros. Both leave out fillers and decap cells, whose LEF class
is CORE SPACER, so the engine stays at its 54.0%. The decap cells placed
and the capacitance that they add, from an AC analysis of each cell with
the kit's models at 1.2 V (``make decap-capacitance``), are given in the
following table.

==============  ================  ================  ============
level           ``decap_8``       ``decap_4``       capacitance
==============  ================  ================  ============
engine          33,995            4,950             1.294 nF
top             51,115            726               1.826 nF
==============  ================  ================  ============

One ``sg13g2_decap_8`` holds 35.46 fF and one ``sg13g2_decap_4`` 17.92 fF.
VDD_AZ gains 5.18 nF over the four engines and VDD_AO 1.83 nF.

Fill
----

``flow/scripts/fill.py`` adds the fill to each level's GDS in the level's
own cell, on the kit's filler datatypes, with the sizes and spacings of the
kit's fill rules. The fill floats: it is tied to nothing, because a tied
fill would need contacts to a rail in every tile and would add to the
rails' capacitance what it takes from the signals. Activ and GatPoly fill
go only outside every cell's outline. The engine gets no TopMetal2 fill,
and its metal fill stays under its abstract's obstructions, since the top
routes a Metal2 wire 2 um inside one engine's west edge. The top fills
outside the engines, the table SRAMs and a 20 um halo around them, and
leaves the southwest keep-out empty on every layer.

The fill script was first run on the engine of run 050, which has no decap
cells, and its output was checked with ``signoff run
signoff/azp_engine.density.toml --only drc -j 3`` (531 s). The main rules
passed with 0 markers, and only AFil.g (Activ 33.97% against 35%) and TM2.c
failed. An earlier version of the script had put metal fill inside both
store SRAMs, because it took their outlines from the wrong instance box;
that output is not counted. The script's own density figures equalled the
deck's to 0.01%. Its top output on the layout of run 050 was not put
through the deck.

Timing with the fill
--------------------

The sign-off command extracts the database, and so does every extraction
here: OpenRCX gave a SPEF equal byte for byte with and without fill objects
in the database. It does read the wires of a supply net, and takes their
coupling as capacitance to ground. ``make fill-timing`` therefore adds the
GDS fill to a copy of each level's final database as the wires of a ground
net of its own, extracts it with the flow's rules, and times both levels
flat and the engine alone. Grounded fill holds more charge than floating
fill, so the figures bound the fill's load from above. The same script
without the fill gave the engine's run-050 capacitances and its +0.175 ns
exactly.

Taken so, a fill at the kit's spacings costs far more than the margins.
The engine's worst setup path, alone at the slow corner, is given in the
following table for each trial. The trials before the guard were made on
the layout of run 050 (+0.175 ns without fill), the rest on this run's
engine (+0.294 ns without fill, after an ECO with a setup margin of
0.3 ns). Metal2 and Metal3 are the layers closest to their 35% minimum.

=========================================================  ==========  ============
fill                                                       setup, ns   Metal2/3
=========================================================  ==========  ============
OpenROAD's own fill (the platform's rules), no guard        +0.078      not run
project fill, no guard                                      -0.096      40.6/42.2%
guard: clock nets and the worst path to each endpoint       -0.053      37.3/38.8%
under 0.6 ns
the same under 1.5 ns                                       +0.041      35.3/35.2%
guard: clock nets and every driver under 0.70 ns            +0.157      36.4/37.5%
the same under 0.85 ns                                      +0.170      35.1/35.9%
the same under 1.00 ns                                      +0.176      34.2/34.5%
=========================================================  ==========  ============

The guard keeps fill 1 um from a guarded wire on its own layer and 0.5 um
from it on the layers above and below. A guard of the worst path to each
endpoint missed a reset fanout tree into a clock gate's enable, which was
not the worst path there and lost 0.65 ns to the fill, so the guard takes
every net whose driver has less slack than its limit. At 1.00 ns the
engine keeps its release-1.0 figure but Metal2 and Metal3 fall under their
minimum. The flow guards at 0.85 ns, where the engine's bound is 5 ps under
release 1.0's +0.175 ns and every density is met. The engine's worst paths
with fill are a reset path into the input stage's clock gate and overlap
buffer reads into the deramp, and their loss comes partly from clock nets
that the fill reaches beside guarded wires.

The top's ECO with a margin of 0.3 ns took its merge read path from
+0.080 ns to +0.304 ns without fill, with fast hold +0.028 ns. On the same
top, with the engine fill of the 0.85 ns guard, the top's fill met every
global minimum (Activ 37.7%, Metal2 35.3%, Metal3 35.9%) and every 800 um
window, with no window over a maximum (Metal5 at most 54.0%), by the
script's own measure.
