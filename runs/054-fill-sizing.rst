054 Drivers sized for the fill's load
=====================================

With its fill taken as a grounded net, the candidate of run 053 missed
both timing bars of release 1.1: the engine alone came to +0.170 ns against
release 1.0's +0.175 ns, and flat timing missed setup by 0.016 ns. This run
finds the cause and tries an ECO that sizes the drivers for the fill. It
reran the ECO rounds and every later stage of both levels on a copy of the
build of run 053, from the routed databases of that run, with the ECO of
commit 615dc1b in an earlier state, as noted below.

Cause
-----

The worst flat path with the fill runs from engine 3's ``cell_valid``
register through its output buffer and clamp 3's bit 17 to a lane entry
clock gate of the merge. Its stages with and without the fill are given in
the following table (slow corner, RC max).

=====================================  ===========  ===========  ==========
stage                                  no fill      fill         loss
=====================================  ===========  ===========  ==========
launch clock into engine 3             4.749 ns     4.869 ns     0.120 ns
``cell_valid``, ``sg13g2_sdfrbpq_1``   0.180 pF     0.261 pF     0.361 ns
output buffer, ``sg13g2_buf_1``        0.014 pF     0.014 pF     0.075 ns
clamp, ``sg13g2_and2_1``               0.231 pF     0.250 pF     0.090 ns
merge logic and capture clock                                    0.012 ns
slack                                  +0.642 ns    -0.016 ns    0.658 ns
=====================================  ===========  ===========  ==========

Two drive-1 cells on long nets carry most of the loss. Over the engine's
nets above 20 fF, the grounded fill raises the load by a median of 8%, by
23% at the 90th percentile and by up to 73%. Over the nets above 100 fF the
median is 19% and the largest 56%. The delay that the fill adds grows with
the driver's resistance, so a margin on slack alone does not hold it. The
engine's worst path with the fill, a reset fanout tree into the input
stage's clock gate through nine buffers, eight of them ``sg13g2_buf_1`` or
``sg13g2_buf_2``, fell from +0.292 ns to +0.170 ns in the same way.

Fix
---

Each ECO round now sizes the drivers before timing repair:

* every drive-1 cell on a net over 80 fF at the slow corner goes to the
  kit's drive-2 cell of the same function, and ``sg13g2_buf_1`` to
  ``sg13g2_buf_4`` (248 cells in the engine's first round, 330 in the
  top's);
* every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` on a path under 0.5 ns of
  setup slack goes to ``sg13g2_buf_4`` (59 and 81);
* the setup margin of repair is 0.4 ns in place of 0.3 ns.

Cells within 15 um and 8 um of a new or resized cell are no longer held in
place during legalization. With every unchanged cell held, the engine's
first round stopped with DPL-0036 on ``u_reorder/cell_data[9]``, a flop
sized to ``sg13g2_sdfrbpq_2`` that found no gap wide enough among them.
The top's first round then routed 2,521 nets again, against 1,301 with
every unchanged cell held, and the engine's 1,206.

Rounds
------

The rounds of both levels are given in the following table, as each one
reports them after extraction.

=============  ==========  =========  =========  ======  =========
round          setup       hold slow  hold fast  slew    antenna
=============  ==========  =========  =========  ======  =========
engine 1       +0.318 ns   0.160 ns   0.035 ns   0       25 nets
engine 2       +0.326 ns   0.165 ns   0.034 ns   0       0
top 1          -0.174 ns   -0.172 ns  -0.174 ns  4       19 nets
top 2          +0.492 ns   0.144 ns   0.029 ns   4       6 nets
top 3          +0.537 ns   0.144 ns   0.031 ns   4       1 net
top 4          +0.508 ns   0.143 ns   0.018 ns   4       1 net
=============  ==========  =========  =========  ======  =========

The top ended with four slew misses and one net over the antenna ratio,
which a sign-off run would fail. The slew misses are all on
``engine_rst_n``, 0.51 pF behind a ``sg13g2_nand2b_2`` at 2.60 ns against
2.51 ns. The ECO's slew rule only sized small buffers, and repair_design
judges an extracted net by its Steiner estimate, so three rounds left it.
The ECO of commit 615dc1b therefore puts a ``sg13g2_buf_8`` beside any
other driver over its slew limit. A fifth round with that rule on this
top's last database cleared all four and the antenna net, at +0.494 ns and
fast hold +0.032 ns.

The fill took a BIST address register of the top from under its 0.6 pF
limit to 0.64 pF and the reset net's slew to 3.28 ns. The ECO of commit
615dc1b judges slew and capacitance with 15% more capacitance at the slow
corner. A round with that allowance on this top listed nine pins and buffered
their drivers, but one of those buffers, on ``u_mbist.bist_addr[6]``, broke
fast hold at a table SRAM's ``A_BIST_ADDR[6]`` by 0.038 ns once extracted,
and the same round had buffered ``engine_rst_n`` twice, once for each rule.
The slew rule now skips a driver that the capacitance rule has buffered,
and the last round at each level (engine third, top fourth) runs without
the sizing and the allowance, so that it acts only on violations and does
nothing after a clean round. On the engine's second database that last
round found nothing to repair. Commit 615dc1b adds that third round to the
engine.

Timing with the fill
--------------------

The fill was written on these layouts with the unchanged guard, and
``make fill-timing`` gave the figures in the following table.

=============================  ===========  ===========  ==========
figure                         no fill      fill         floor
=============================  ===========  ===========  ==========
flat setup, slow               +0.417 ns    +0.267 ns    +0.080 ns
flat hold, fast                +0.032 ns    +0.028 ns    0
engine alone, setup, slow      +0.331 ns    +0.255 ns    +0.175 ns
engine alone, hold, fast       +0.034 ns    +0.036 ns    0
=============================  ===========  ===========  ==========

The path out of engine 3 now has +0.923 ns with the fill. The worst flat
path lies inside engine 0's correction multiplier, and the engine's own
worst is an overlap buffer read into the deramp. With the fill, the flat
run still counts six slew misses (``engine_rst_n``, the reset net above)
and two capacitance misses, which the rules of commit 615dc1b address.

Density
-------

By the fill script's own measure the top's Metal2 came to 35.1%, as close
to the 35% minimum as in run 053. Commit 615dc1b gives Metal2 and Metal3
coarse fill boxes of 4.0 um in place of 3.6 um at the same 5 um pitch. On
these layouts that took the engine's Metal2 from 35.5% to 36.9% and its
Metal3 from 36.4% to 37.7%, and the top's Metal2 to 35.9% and Metal3 to
36.6% with the engine's earlier fill. The highest 800 um window is then
41.9%, against a maximum of 75%. The deck's density rules were not run on
these layouts.

Not run
-------

No sign-off run, DRC, LVS or density deck ran on these layouts, since the
ECO changed after them. The release candidate of run 055 is built with the
ECO of commit 615dc1b from a clean clone.
