038 Whole sign-off run of the run-037 top
==========================================

The final top of run 037 was given a whole ``signoff run -j 4 --record`` on
a copy of the project at commit d5c2f33, after the engine's whole run of
run 036 had ended. Every check of the configuration ran to its end, DRC
included, in 37 minutes.

Result
------

The run ended ``SIGNOFF FAIL azp_top (not signed off): 26 passed; failed:
drc; open: antenna, electrical, levels``. The table below gives each check
that did not pass.

==========  ==================================================================
check       result and cause
==========  ==================================================================
drc         fail on one rule: 167,184 ``topvia2_drw_Offgrid`` markers, the
            grid's engine-pin vias of run 036, which the grid script has put
            on the grid since commit ef7a77e; no other rule has a marker
antenna     open: the 6 nets of run 037 (``net1304`` on Metal3, ratio 955
            against 200, and five more)
electrical  open: the 2 pins of run 037 in every mode at the slow corner
            (``u_merge.out_data[50]`` 337 fF, table 1 ``A_DOUT[28]``
            65.15 fF); the first is also over at the typical corner
            (302.8 fF)
levels      open: the engine's run says OPEN (its mutant row)
==========  ==================================================================

Every other check passed: lock, size, design, structure, equiv, placement,
bench, crossings, rtl, grid, routing, parasitics, slack (setup +0.072 ns,
hold +0.021 ns, every mode), power (39.5 mW at the workload, each engine at
the 6.85 mW of its own run), corners, coverage (98.5% of lines, 98.3% of
branches), macros, clocks, constrained, exceptions, sdc, ir (0.115% worst,
1.38 mV), gatesim (24 of 24), lvs (11 of 11) and mutants (28 of 30 and 15
of 20).

DRC
---

Once the engine's own run has passed DRC and LVS on the same GDS, the
sign-off command takes the engine as a black box at the top, as it does the
kit's SRAM. The top's DRC then reads only the spine, the grid and the
engines' outlines: its back-end job took 7 minutes and its wells job 23. In
run 036 the engine's run had not ended, so the top's DRC read all four
engines flat, which is why its jobs ran for hours and reported the off-grid
Metal1 pins inside the kit's 256x32 SRAM. Those markers do not appear here,
so no pending row is needed for them.

The configuration leaves out the kit's extra rules at the top
(``decks.extra_rules = false``), as a release run does over 10,000 cells.
The engine's own run checks them on the engine's layout.

The kit's extra rules
---------------------

To learn whether the extra rules fit the machine once the engines are black
boxes, the same final top was given ``signoff run --only drc`` with
``decks.extra_rules`` back at its default, in a copy of the project of its
own. Four of its six extra-rule jobs (extra1, extra2, extra3 and extra5)
ended without a marker in 11 to 35 minutes, each under 2 GB. extra0 ended
after about 2 hours; its marker count was not written down before the
machine was shut down. extra4, the latch-up rules, was still running after
2 hours 30 minutes when the machine was shut down, so that run gave no
verdict. The configuration has the extra rules again since commit e211377.
