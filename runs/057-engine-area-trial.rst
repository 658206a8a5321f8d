057 Engine under its utilization limit with the sizing for the fill
===================================================================

Run 056 left the engine 0.01 point over the floorplan check's 54%, mostly
through small buffers on slow paths turned into ``sg13g2_buf_4``. This run
turns them into ``sg13g2_buf_2`` as well. As in run 056, it reran the
engine's ECO rounds and every later engine stage on a copy of the build of
run 055, from its routed database, with the project files of commit
a459ee6 and three settings on the command line::

    make .../azp_engine/6_final.gds ENGINE_THREADS=14 \
      ECO_WEAK_BUFFER=sg13g2_buf_2 ECO_PATH_BUFFER=sg13g2_buf_2 \
      ECO_WEAK_DRIVER_LOAD_FF=100

The first round found 137 drive-1 cells on nets over 100 fF and 52 small
buffers on paths under 0.5 ns, sized 186 cells and routed 650 nets again.
The rounds are given in the following table.

=============  ==========  =========  =========  ======  =========
round          setup       hold slow  hold fast  slew    antenna
=============  ==========  =========  =========  ======  =========
1              +0.330 ns   0.168 ns   0.035 ns   0       13 nets
2              +0.330 ns   0.169 ns   0.035 ns   0       0
3              +0.330 ns   0.169 ns   0.035 ns   0       0
=============  ==========  =========  =========  ======  =========

The third round found nothing to size and routed no net. The cell area is
814,197 um2, 540 um2 over run 053, and the floorplan check passes the
engine at 53.99% (``scripts/check_floorplan.tcl`` on this database). The
area is compared in the following table.

==============  ===========  ===========  ===========
run             cell area    over 053     utilization
==============  ===========  ===========  ===========
053             813,657 um2                53.96%
055             816,005 um2  +2,348 um2   54.10%
056             814,544 um2  +887 um2     54.01%
057             814,197 um2  +540 um2     53.99%
==============  ===========  ===========  ===========

By the fill script's measure the engine's Metal2 is 36.6% and its Metal3
37.5%.

Timing with the fill
--------------------

``make fill-timing`` on this engine, with the top of run 055, failed. The
figures are given in the following table.

=============================  ===========  ===========  ==========
figure                         no fill      fill         floor
=============================  ===========  ===========  ==========
flat setup, slow               +0.397 ns    +0.163 ns    +0.080 ns
flat hold, fast                +0.035 ns    +0.035 ns    0
engine alone, setup, slow      +0.332 ns    +0.168 ns    +0.175 ns
engine alone, hold, fast       +0.035 ns    +0.036 ns    0
=============================  ===========  ===========  ==========

The engine's worst paths with the fill are an overlap buffer read into the
deramp (+0.158 ns in the report's path list) and the reset fanout tree
into the input stage's clock gate (+0.168 ns), which still runs through
two ``sg13g2_buf_2`` and eight ``sg13g2_buf_1`` of 50 to 80 fF each. With
``sg13g2_buf_4`` on the slow paths (run 056) the same engine kept
+0.249 ns. The area that the engine can spare, about 700 um2 over run 053,
is therefore less than these settings need to hold the fill's load, and
the choice between them is still open.

Not run
-------

The kit's extra DRC rules passed on this engine, 862 rules with 0 markers
(``make drc-extra-engine`` with six jobs, 1,247 s). No sign-off run, LVS,
density run or top rebuild ran on it.
