036 Whole sign-off runs of both levels
======================================

The final engine of run 034 and the final top of run 035 were each given a
whole ``signoff run`` from a copy of the project at commit 308b1e7, side by
side (engine with 4 cores, top with 10), with ``--record``. The engine's run
ended, the top's run ended failing, and it showed two faults that a run of
the checks one group at a time had not.

Engine
------

The engine's run ended ``SIGNOFF OPEN`` after 2 hours 8 minutes: 27 checks
passed, the full mutant draw stays open on its pending row, and its DRC
passed (3 of 3 items, density not checked). Its figures are in
``runs/signoff.csv`` and in the record of run 034.

Top
---

The top's run ended ``SIGNOFF FAIL azp_top (not signed off): 22 passed;
failed: ir, drc, lvs, levels; open: grid, antenna, slack, electrical``. The
table below gives each check that did not pass, with its cause.

=============  ================================================================
check          result and cause
=============  ================================================================
drc            error: two of the six long DRC jobs were stopped by the kernel
               for want of memory (about 9.5 GB each, beside the engine's run
               and the top's detailed route), and the other four were stopped
               to give the memory back; the three tiled jobs ended
lvs, levels    error and fail: the top's run reached them before the
               engine's run had ended, so no run had judged the engine's GDS
ir             error: VSS not in one piece (the grid miss below)
grid           open: 188 filler pins of one row cut off from VSS
antenna        open: 6 nets over the ratio
slack          open: hold -0.008 ns at the fast corner
electrical     open: 443 fF on one buffer, 2.836 ns of slew at edge diodes
=============  ================================================================

The tiled back-end job of the DRC wrote 171,280 markers, which the run did
not judge because another job had failed::

  topvia2_drw_Offgrid   167,184
  metal1_pin_Offgrid      4,096

Every TopVia2 marker lies on an edge off the 5 nm grid (for example
x = 2943.463 um). They come from the vias that the top's grid script draws
between the engine column straps and the engines' TopMetal1 pins, four
across each 10 um strap at a pitch of a third of 7 um (2.333 um), so three
vias in four stood off the grid. The script now rounds that pitch down to
the grid (2.330 um); a run of the grid stage alone then found 0 of 55,728
such vias off the grid. The rebuilt top of run 037 was made before that
change.

The Metal1 pin markers lie inside the engines' store SRAMs (for example at
2697.799, 2933.36 um, in engine 1's SRAM row). The kit's
``RM_IHPSG13_1P_256x32_c2_bm_bist`` layout holds 385 Metal1 pin shapes off
the grid in its own cells. The engine's run leaves that SRAM out as a black
box, but the top's run checks inside it, since the SRAM is not placed at the
top's level.

What follows
------------

The top's whole run must start after the engine's has ended, and with at
most four cores, so that no more than four DRC jobs of about 10 GB share the
machine. The longest DRC jobs ran over 1 hour 35 minutes on the top before
they were stopped, and the engine's longest took about 1 hour 50 minutes, so
the top's DRC alone may take several hours.
