045 The kit's extra DRC rules and density rules, in runs of their own
======================================================================

The sign-off configurations now leave out the kit's extra DRC rules, as a
release of over 10,000 cells does, because their latch-up part alone took
2 hours 54 minutes of the top's whole run (run 041). They run on the same
layouts in configurations of their own (``make drc-extra``), and the kit's
density rules likewise (``make density``). Both were run with the command's
``--only drc`` on the final layouts of run 043, project files at commits
652224c (engine) and 8c12f48 (top), command version 1.6d.
Both levels' layouts have no window over a maximum density.

Extra rules
-----------

The engine's run (``make drc-extra-engine`` with two jobs) passed: 862
rules with the extra ones, 0 markers, 15,726 s. With two jobs the command
ran the extra rules as one job, the kit's ``sg13g2_maximal.drc`` in flat
mode on one thread, beside the top's build and sign-off runs; with four or
more it runs them in six parts, as in run 040, where the longest part took
88 minutes.

The top's run was not started on the layout of run 043: its latch-up part
alone took 2 hours 54 minutes in run 041, and the top's last layout was
ready too late for it to end before this record. A first start on the
layout before the top's last ECO fix was stopped with it. The top passed
the extra rules with 0 markers on its layout of run 040 (run 041), and the
top of run 043 is a new layout, so they remain to be run there.

Density
-------

Neither level carries metal fill, so every minimum density is missed, and
the question is only whether a window is over a maximum, which the chip's
fill could not repair. None is. The engine's global densities, from the
density deck's report, are given in the following table with the kit's
limits.

==========  ==========  ===========  ===========
layer       engine      minimum      maximum
==========  ==========  ===========  ===========
Activ       31.48%      35%          55%
GatPoly     18.52%      15%
Metal1      26.34%      35%          60%
Metal2      9.93%       35%          60%
Metal3      12.11%      35%          60%
Metal4      8.38%       35%          60%
Metal5      17.07%      35%          60%
TopMetal1   19.85%      25%          70%
TopMetal2   0.00%       25%          70%
==========  ==========  ===========  ===========

The engine's run failed 12 rules, each a minimum: the global minimum of
Activ (AFil.g), Metal1 to Metal5 (M1.j to M5.j), TopMetal1 (TM1.c) and
TopMetal2 (TM2.c), and the 25% minimum of Metal2 to Metal5 coverage in
each of the nine 800 x 800 um windows (M2Fil.h to M5Fil.h). The main rules
passed again (front end, back end and wells, 0 markers). The run took
1,967 s, of which the density deck 852 s.

The top's run (5,546 s) passed the main rules and missed 13 minimum
rules, none of them a maximum: the global minimum of Activ, Metal1 to
Metal5 and TopMetal1, and the 800 x 800 um window minimum of Activ (3
windows), Metal1 (27) and Metal2 to Metal5 (49 each). TopMetal2, with the
top's straps, stands at 39.46%, inside its limits. The top's global
densities were Activ 27.88%, GatPoly 17.30%, Metal1 22.94%, Metal2 8.94%,
Metal3 11.27%, Metal4 7.79%, Metal5 14.75%, TopMetal1 23.91% and
TopMetal2 39.46%.

What the chip's fill must do
----------------------------

The chip's fill must raise Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2 over the block to their minimum densities, globally and in every
window, and stay under each maximum. The block's timing was signed off
without fill (run 044), so the chip's timing run with the fill's
parasitics must confirm the block's margins.
