051 Release bars: the engine's own bench, and the top's density
================================================================

Release 1.0 (commit cd599a6, run 050) fails ``signoff run --release`` at
the engine on its full mutant draw, 24 of 30 against 26, because a release
counts only the design's own bench, which for the engine is the top's
bench with the engine tested where it stands. This run is the fourth
attempt on that bar, after the three of run 011. It also ends the kit's
density rules on the top of the release layout, which run 050 had left
without a record.

Engine bench as the design bench
--------------------------------

A partition may be signed off on a bench of its own (``signoff help
levels``). A throwaway configuration, not committed, made the engine's own
bench (``tb/engine``, six runs) the engine's design bench in
``designs/azp_engine.json``, with no extra bench, on a clone of commit
96f0ba4. ``signoff run signoff/azp_engine.toml --only design,bench`` gave
the following lines.

::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/engine/azp_engine_tb.sv:468 bind RM_IHPSG13_1P_256x32_c2_bm_bist
   PASS  bench        9 of 9 items passed, 6 s

The store bank access check is bound into the SRAM model and reads the
bench's reset, so the command does not accept the engine's bench as a
design bench as it stands. Without that check the bench cannot catch
mutant 16 (``A_REN`` high during writes), which shows only at the SRAM's
pins (run 011).

To count what the bench would reach, the bind was cut from a copy of the
bench in the same clone, and ``--only design,bench,coverage,mutants`` was
run with four jobs (170 s). The results are given in the following table,
beside the top's bench as the release counts it today.

==========================  ====================  ====================
figure                      engine bench          top bench (run 011)
==========================  ====================  ====================
design and bench            pass, 6 runs          pass, 12 runs
line coverage               100% (641 of 641)     not run alone
branch coverage             100% (228 of 228)     not run alone
full draw caught            24 of 30 (80%)        24 of 30 (80%)
control draw caught         19 of 20 (95%)        17 of 20 (85%)
==========================  ====================  ====================

The survivors of the full draw with the engine's bench alone are mutants
1, 2, 8, 16, 30 and 31. Mutant 6 (the BIST background) is caught by the
bench's ``bist`` run, and mutant 30, bit 0 of ``data_sum`` stuck at 1 in a
twiddle multiplier of the first FFT, survives it. The top's bench catches
mutant 30, since its tone and parameter runs reach that bit. The one
survivor of the control draw is mutant 90 (``beat_loaded`` without reset).

The release figure, the full draw, is 24 of 30 with either bench, so the
change was not kept: the engine's configuration, its design bench and its
power stay as in run 050. The engine's power therefore still comes from the
top's workload, and the comparison of power and drop that a change of bench
would have needed did not arise. The full draw at a release remains 2
mutants short of its bar, and the top's ``levels`` check fails with it.

Top density on the release layout
---------------------------------

The kit's density rules ran on the top of run 050 with
``signoff run signoff/azp_top.density.toml --only drc -j 3``, beside the
extra rules of the same layout, in 2,219 s, of which the density deck took
1,968 s (Metal5 alone 26 minutes). The main rules passed with 0 markers.
No window is over a maximum. Every minimum that run 045 missed on the
layout of run 043 is missed again, in the same windows: the global minimum
of Activ, Metal1 to Metal5 and TopMetal1, and the 800 x 800 um window
minimum of Activ (3 windows), Metal1 (27) and Metal2 to Metal5 (49 each).
The global densities from the deck's report are given in the following
table.

==========  ============  ============  ===========  ===========
layer       run 050       run 045       minimum      maximum
==========  ============  ============  ===========  ===========
Activ       27.88%        27.88%        35%          55%
GatPoly     17.30%        17.30%        15%
Metal1      22.94%        22.94%        35%          60%
Metal2      8.94%         8.94%         35%          60%
Metal3      11.26%        11.27%        35%          60%
Metal4      7.79%         7.79%         35%          60%
Metal5      14.77%        14.75%        35%          60%
TopMetal1   23.91%        23.91%        25%          70%
TopMetal2   39.46%        39.46%        25%          70%
==========  ============  ============  ===========  ===========

The block carries no fill, and the minimum densities remain open on both
levels.
