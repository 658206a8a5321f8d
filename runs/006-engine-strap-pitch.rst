006 Engine width on the strap pitch
===================================

The top's TopMetal1 straps across the spine must continue the engines'
TopMetal1 supply pins, and one core-grid pattern can only do that when both
engine columns put their pins on the same pitch. In run 005 the columns stood
1390.72 um apart, against a pin pitch of 100 um, so the east column's pins fell
9.28 um off the pattern.

Fix
---

The floorplan stage now rounds the engine's die width so that the width plus
the 40 um column channel is a whole number of strap pitches (``STRAP_PITCH``,
``COLUMN_CHANNEL`` in the Makefile), and the engine grid takes its TopMetal1
pitch from the same setting::

  core area needed                        1769359 um2
  core                                1339.68 x 1323.00 um
  die                                 1360.00 x 1345.68 um

The RTL is the pinned copy of run 005.

======================  ==============  ==============
figure                  run 005         this run
======================  ==============  ==============
die (um)                1350.72 x 1353  1360.00 x 1346
placed cells            55,226          55,249
cell area (um2)         792,441         792,572
utilization             50.4%           50.3%
setup WNS (ns)          -0.382          -0.321
setup TNS (ns)          -3.883          -3.146
hold WNS (ns)           -0.425          -0.399
======================  ==============  ==============

The engine now meets the -0.36 ns placement target. The outline moved only
slightly, so the gain is placement noise as much as the new shape. The worst
paths are the same as in run 005: ``u_deramp`` at -0.321 ns and ``u_fft1`` at
-0.278 ns. Hold is read with ideal clocks, before hold repair.
