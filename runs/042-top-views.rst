042 Hand-off views of the top
=============================

The chip takes the top as a hard block, so the Makefile now builds the
top's LEF abstract and its Liberty views (``make abstract-top``), with the
scripts that write the engine's: both now write the views of the level
that the flow names. They were written from the final top of run 040 and
the parasitics of its second ECO round, with 8 threads, in about a minute a
session.

Engine views unchanged
----------------------

With the scripts changed, the engine's views were written again into a
scratch folder from the same final engine. The LEF and the three Liberty
views are byte for byte equal to those on which the top of run 040 was
built, so the change leaves the engine and the top as they were.

Top LEF
-------

``write_abstract_lef -bloat_occupied_layers`` covers each layer that a
level uses with one obstruction over its outline, the top's keep-out
included, where the chip places its process and temperature monitor. The
abstract script now cuts every layer's obstruction around each keep-out,
which it finds as a placement blockage with an obstruction of the same box
on every routing layer: the top has one, 200 x 200 um at the southwest
corner, and the engine none (its placement blockage over the SRAMs' band
has no routing obstructions). The log says
``abstract: 1 open areas cut from 7 layer obstructions`` for the top, and
``0 open areas cut from 0 layer obstructions`` for the engine.

The LEF gives the top as a block of 3,010.08 x 3,088.68 um with 188 pins
(168 signal pins, each with its antenna areas, and the 20 TopMetal2 supply
taps). Read back into OpenROAD with the technology LEF, it gives one master
of that size with 188 pins and 14 obstruction shapes, two on each of
Metal1 to TopMetal2.

Top Liberty
-----------

One view per corner, each written in its own session (with several corners
loaded the fast view would take the slow corner's clock-to-output). The
constraints are the functional mode's and the port file, without the
environment file, whose driving cell would enter every arc. Each view has
188 pins and 4 buses; its arcs: 89 clock-to-output, 75 setup, 72 hold, and
a maximum and minimum clock tree path for each clock. The views read the
top's parasitics with no warning.

========  ==================  ===================  =========================
corner    clk insertion (ns)  ring_clk insertion   ``out_valid`` clock to
          earliest, latest    (ns)                 output (ns), first entry
========  ==================  ===================  =========================
slow      1.86, 5.02          1.21, 1.31           5.94
typical   1.17, 3.26          0.80, 0.88           3.73
fast      0.76, 2.30          0.57, 0.62           2.55
========  ==================  ===================  =========================

A weakness found on the way
---------------------------

The engine's timing model logs of run 040 hold 48 warnings a corner
(STA-1648 and STA-1650): the parasitics of the engine's second ECO round
name seven input buffers of ``param_word`` with unescaped brackets
(``input_param_word[25]5563``), and the reader matches neither their pins
nor the nets that they join. Reading the same parasitics on the database of
the second ECO round gave the same 48 warnings, so the final stage's
renaming is not the cause. The engine's views therefore hold those 14 nets
only partly annotated. Sign-off extracts the final database itself, and
flat timing reads that extraction with no such warning (its logs of run 040
hold no STA-1648 or STA-1650 line), so neither is affected. The fix, parasitics extracted after the
final stage's renaming for the views, changes the engine's views and so the
top, and waits for the next rebuild of both levels.

Not done
--------

No timing run at chip level has read the top's views, and the top's LEF
was read back only as described above.
