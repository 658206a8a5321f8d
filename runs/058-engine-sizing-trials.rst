058 Engine sizing for the fill under its utilization limit
==========================================================

Runs 056 and 057 left the engine either 0.01 point over the floorplan
check's 54% with +0.249 ns with its fill, or under it with +0.168 ns
against the +0.175 ns floor. In run 057 the worst path with the fill ran
from the reset synchroniser through the reset fanout tree into the input
stage's clock gate, and lost most of its time behind the tree's root
buffer, a ``sg13g2_buf_2`` on 0.27 pF with a slew of 0.85 ns. The 59 small
buffers on paths under 0.5 ns at the first round drive from 4 to 250 fF,
and only 8 of them more than 100 fF (a query on the routed database of
run 055).

Two trials reran the engine's ECO rounds and every later engine stage on
copies of the build of run 055, from its routed database, with 14 threads,
the default. Both took the engine's own settings (drive-1 cells on nets
over 100 fF, ``sg13g2_buf_2`` in place of ``sg13g2_buf_1``) and a new
rule for the small buffers on slow paths: ``sg13g2_buf_4`` where the net
holds more than 100 fF, ``sg13g2_buf_2`` elsewhere. Trial A also left
each drive-1 cell whose worst path had more than 1.0 ns of slack, a
setting that was then taken out again. Trial B is the flow of commit
cc21fb1::

    make .../azp_engine/6_final.gds ENGINE_ECO_WEAK_DRIVER_SLACK=   (trial B)

Sizing
------

The rounds are given in the following table.

=====  =====  =======================  =========  =========  =========  =======
trial  round  sized cells              setup      hold slow  hold fast  antenna
=====  =====  =======================  =========  =========  =========  =======
A      1      55 drivers, 57 buffers   +0.314 ns  0.167 ns   0.034 ns   5 nets
A      2      3 drivers, 3 buffers     +0.316 ns  0.169 ns   0.033 ns   0
A      3      nothing to repair        +0.316 ns  0.169 ns   0.033 ns   0
B      1      137 drivers, 57 buffers  +0.321 ns  0.168 ns   0.035 ns   13 nets
B      2      9 drivers, 3 buffers     +0.325 ns  0.174 ns   0.037 ns   0
B      3      nothing to repair        +0.325 ns  0.174 ns   0.037 ns   0
=====  =====  =======================  =========  =========  =========  =======

The setup and hold columns are the ECO's own figures after each round, at
RC max and RC min. The area is compared in the following table. The floorplan
check (``make floorplan-check CHECK_STAGE=6_final``) passed trial A's
engine at 54.0%.

==============  ===========  ===========  ===========
run             cell area    over 053     utilization
==============  ===========  ===========  ===========
053             813,657 um2                53.96%
055             816,005 um2  +2,348 um2   54.10%
056             814,544 um2  +887 um2     54.01%
057             814,197 um2  +540 um2     53.99%
058 A           813,963 um2  +306 um2     53.98%
058 B           814,241 um2  +584 um2     53.99%
==============  ===========  ===========  ===========

Against run 053, trial B has 148 fewer ``sg13g2_buf_1`` and 155 more
``sg13g2_buf_2``, 27 drive-1 scan registers turned into drive 2, and 25
more antenna diodes. The eight small buffers over 100 fF on slow paths,
the reset tree's root buffer and the buffer after it among them, are
``sg13g2_buf_4``.

Timing with the fill
--------------------

``make fill-timing`` ran on each engine with the top of run 055. The
figures are given in the following table.

=============================  ==========  ==========  ==========
figure                         A           B           floor
=============================  ==========  ==========  ==========
flat setup, slow, fill         +0.263 ns   +0.264 ns   +0.080 ns
flat setup, slow, no fill      +0.411 ns   +0.413 ns
flat hold, fast, fill          +0.035 ns   +0.035 ns   0
engine setup, slow, fill       +0.240 ns   +0.247 ns   +0.175 ns
engine setup, slow, no fill    +0.318 ns   +0.326 ns
engine hold, fast, fill        +0.035 ns   +0.038 ns   0
misses per slow flat session   8           0
=============================  ==========  ==========  ==========

Trial B's worst engine path with the fill is the ``beat_valid`` input
into the same clock gate, at +0.247 ns; the reset tree is no longer in the
first paths. Trial A's flat sessions found two engine nets over their
limits with the fill, in each engine: the port buffer on ``bist_enable``,
a ``sg13g2_buf_1`` left by the slack rule, at 0.32 pF against 0.30 pF, and
a store SRAM's ``A_DIN[18]``, driven by a hold delay cell, at a slew of
0.63 ns against 0.60 ns. The flat check counts such misses without
failing on them, and ``make fill-timing`` passed trial A. From commit
cc21fb1 it fails on any slew or capacitance miss in a flat session; run
on the results of trial A it gives ``FILL TIMING FAIL`` with 32 misses
over the four slow sessions, and on trial B ``FILL TIMING PASS``.

The slack rule was taken out: a drive-1 cell on a heavy net needs the
drive for its capacitance and slew limits whatever its slack. Trial B's
settings became the engine's defaults (commit cc21fb1), and the top keeps
the settings of run 055.

Not run
-------

The third round, which acts only on violations, judges slew and
capacitance without the fill's 15% allowance, and found no miss in trial
A, so that ``A_DIN[18]`` went out 0.03 ns over its limit with the fill.
This stays as a weakness of the flow (review row P18).

No sign-off run, LVS, density run or top rebuild ran on these engines;
the extra DRC rules and the density run on trial B's engine are given in
run 059.
