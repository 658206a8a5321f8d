015 Clock trees at both levels
==============================

The new stage ``4_1_cts`` (``flow/scripts/cts.tcl``) builds the clock trees
on the placed databases of run 014, reads the constraints again with
``::clock_tree_built`` set, so the port budgets count from the registers'
mean clock arrival, and repairs setup and then hold (margin 0.03 ns) before
detailed placement. Later stages set ``CLOCK_TREE_BUILT=1``, and
``load.tcl`` then estimates parasitics before it reads the constraints.
``flow/scripts/clock_report.tcl`` measures the latency at every clock pin,
midway between early and late arrival, and the offset of the registers on
port paths from the mean (``reports/4_1_cts_clocks.rpt``).

Tree settings
-------------

The kit's fanout limit of 8 binds the leaves (cluster size 8, diameter
60 um), and the trunk is buffered every 100 um. A hardened block's clock
pin counts with the insertion delay of its timing view
(``max_clock_tree_path``), so the top's tree balances its registers against
the engines' latest registers.

Left to itself the builder took ``sg13g2_buf_16`` for every buffer. The
engine's tree then held 1,457 such buffers (66,090 um2), and the engine
came out at 55.3% utilization after the tree, over the 52 +- 2 points of the
floorplan check. With ``-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4
sg13g2_buf_8}`` the same 1,457 buffers take 41,181 um2, the engine is at
53.7%, and the latency spread at the registers falls from 0.455 to 0.390 ns.

Repair
------

On global-route parasitics the engine read 0.70 ns worse than after the
tree (run 016), so repair after the tree works to a setup margin of 0.4 ns
(``CTS_SETUP_MARGIN``). At the top, setup repair strung 51 ``rebuffer``
cells in series on a side path into ``u_merge.cell_ready[3]`` and then
failed there, and hold repair took the stage to -1.273 ns::

  rebuffer2167 ... rebuffer2126   45 x sg13g2_buf_1, 0.10 to 0.17 ns each
  12.962   data arrival time   u_merge.cell_ready[3]$_DFF_PN0_/D   -1.273 (VIOLATED)

``flow/scripts/repair.tcl`` now removes every chain of three or more
``rebuffer`` cells that each drive only the next, and setup repair runs
again without buffering. The top then ended at -0.418 ns.

Result
------

The table below gives the final trees, with the latency at the slow and
fast corners (ns, placement parasitics).

==================================  ==============  ==============  ==============
figure                              engine clk      top clk         top ring_clk
==================================  ==============  ==============  ==============
registers                           5,321           1,857           202
insertion delay, slow (mean)        2.209           4.883           2.226
spread at registers, slow           0.390           0.331           0.155
insertion delay, fast (mean)        1.064           2.361           1.400
spread at registers, fast           0.283           0.240           0.109
engine pins and insertion, slow     -               4.772           -
engine pins and insertion, fast     -               2.545           -
port registers off the mean, slow   0.173           0.140           0.088
port registers off the mean, fast   0.150           0.192           0.076
==================================  ==============  ==============  ==============

The engine rows of the top add the view's ``max_clock_tree_path`` to the
arrival at the engine's clock pin, so they give the engine's latest
register, about 0.25 ns after its mean. The port registers are 171 in the engine and 153 (``clk``) and 62
(``ring_clk``) in the top, within the sign-off bound of 500 ps that applies
with macros (300 ps without). The top's worst is ``u_engine0/clk`` at the
fast corner, where the engines' view gives 1.22 ns of insertion against
2.21 ns at the slow corner, and the tree is balanced at one corner only.

The top reaches its registers 4.9 ns after ``clk`` at the slow corner,
because 35 buffers in series on the register trunk wait for the engines'
2.2 ns of insertion. That latency is not common to both sides of a path
into an engine, so 5% OCV acts on about 2.5 ns of it.

==========================  ============  ============  ============  ============
figure                      engine        engine        top           top
                            placed        after tree    placed        after tree
==========================  ============  ============  ============  ============
setup WNS (ns)              +0.039        -0.065        0.000         -0.418
setup TNS (ns)              0.000         -0.065        0.000         -0.828
hold WNS (ns)               -0.344        +0.017        -0.161        +0.023
hold buffers                -             258           -             431
standard cells              51,110        53,145        7,937         (see 016)
cell area (um2)             759,094       809,692       185,994
utilization                 50.7%         53.7%         80.3%
==========================  ============  ============  ============  ============

Setup and hold are read with the flow's constraints, in which ``scan_en``
is free. The engine's last miss is the enable of the clock gate
``u_input_stage/u_gate_param`` (-0.065 ns), and the top's are the enables
of ``u_merge.u_gate_out`` and ``u_merge.u_gate_skid`` (-0.42 and -0.45 ns)
and ``u_merge.out_data[22]``. A clock gate's clock pin sits early in the
tree, by the depth of the tree that it drives, so its enable path has that
much less time. In the merge that path runs from ``read_ptr`` through
about 6 ns of logic.

Open
----

* The merge's clock-gate enables miss setup by up to 0.45 ns after the
  tree. Either the enable is registered a cycle earlier in the RTL, or the
  gate's clock is moved later with ``insert_buffer -load_pins``, which also
  delays the registers behind it.
* The top's tree was built against the views of the engine's first tree
  (``sg13g2_buf_16``, 2.155 ns mean). The final engine views give 2.209 ns,
  so the top's balance is off by about 50 ps until it is built again.
* The engine's tree is 2.2 ns deep at the slow corner, with about a dozen
  trunk levels of fanout one or two. A shallower trunk would shorten the
  top's trunk as well.
