056 Engine area trial and narrower fill boxes
=============================================

Run 055 missed two bars in the engine: its utilization came to 54.10%
against the floorplan check's 54%, after the ECO's sizing for the fill
added 2,348 um2 of cells, and its Metal2 fill broke M2Fil.a1 and M2Fil.b at
8 points. This run tries a lighter sizing and the narrower fill boxes on
the engine alone. It reran the engine's ECO rounds and every later engine
stage on a copy of the build of run 055, from its routed database, with
the project files of commit 5ac9468 and two settings on the command line::

    make .../azp_engine/6_final.gds ENGINE_THREADS=6 \
      ECO_WEAK_BUFFER=sg13g2_buf_2 ECO_WEAK_DRIVER_LOAD_FF=100

Sizing
------

With a threshold of 100 fF the first round found 137 drive-1 cells on
heavy nets, against 248 at 80 fF, and 59 small buffers on paths under
0.5 ns. It sized 193 cells. The rounds are given in the following table.

=============  ==========  =========  =========  ======  =========
round          setup       hold slow  hold fast  slew    antenna
=============  ==========  =========  =========  ======  =========
1              +0.325 ns   0.168 ns   0.036 ns   0       12 nets
2              +0.324 ns   0.169 ns   0.035 ns   0       1 net
3              +0.325 ns   0.170 ns   0.036 ns   0       1 net
=============  ==========  =========  =========  ======  =========

The third round, which puts diodes on what the second left, left one net
over the antenna ratio. A sign-off run would fail on it.

The cell area is 814,544 um2, 887 um2 over run 053 and 1,461 um2 under run
055, and the utilization 54.01%, still 0.01 point over the floorplan
check's limit. The growth over run 053 is given in the following table.

=========================  ===========  ===========
cell                       count        area
=========================  ===========  ===========
``sg13g2_buf_1``           -146         -1,060 um2
``sg13g2_buf_2``           +95          +862 um2
``sg13g2_buf_4``           +54          +784 um2
``sg13g2_sdfrbpq_1`` to 2  27           +49 um2
``sg13g2_antennanp``       +20          +109 um2
others                                  +143 um2
=========================  ===========  ===========

Most of what is left comes from the small buffers on paths under 0.5 ns,
which go to ``sg13g2_buf_4``, and from antenna diodes after the rerouting.
Only this one setting was tried.

With its fill taken as a grounded net, the trial engine keeps +0.249 ns of
setup alone (+0.326 ns without fill) and +0.037 ns of hold, and flat timing
with the top of run 055 gives +0.262 ns and hold +0.035 ns (``make
fill-timing``), so the lighter sizing still holds both floors.

Fill
----

The narrower boxes of 3.9 um give the engine's Metal2 36.7% and Metal3
37.6% by the fill script's measure, against 37.0% and 37.7% with 4.0 um
boxes. The kit's extra DRC rules passed on this engine, 862 rules with 0
markers (``make drc-extra-engine`` with four jobs, 1,226 s), and its density
run missed TM2.c alone (Metal2 36.69%, Metal3 37.59%, Activ 39.26%; two
jobs, 730 s). The top's fill was not written again with the narrower boxes,
so its two markers of run 055 have not been rechecked.

Not run
-------

No sign-off run, LVS or top rebuild ran on this engine. A candidate for
release 1.1 needs an engine under 54% with no antenna net left, then one
clean ``make signoff`` and the runs of their own.
