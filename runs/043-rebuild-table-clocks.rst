043 Engine ECO rounds again, top rebuilt with table SRAM clock taps
====================================================================

Four faults of run 041 and 042 were fixed in the flow, and both levels were
built again with 8 threads: the engine from its first ECO round (the
stages before it are those of run 040), the top from its grid on.

* **Names in the ECO rounds' parasitics.** Repair names a port's buffer
  after the port (``input_param_word[25]5563``), and only the final stage
  replaced the brackets, so the engine's second ECO round and its views
  read those seven nets without parasitics. Each ECO round now renames such
  buffers before it writes its database and extracts, and the final stage
  finds nothing left to rename. The views read an extraction of the final
  database itself (``6_final.spef``) instead of the second round's.
* **Table SRAM clock.** The tree builder balanced the parameter tables'
  SRAMs with the engines, whose views carry their own insertion delay. It
  put nine delay buffers in front of each SRAM, which was clocked 0.64 ns
  after the register that captures its read data, and the read path
  (``A_DOUT[55]`` to ``captured[55]``) had +0.053 ns at sign-off. The tree
  is now built without the SRAMs' clock pins. Each is then joined, through
  one buffer beside the pin, to the leaf net that clocks its table's
  capture gate.
* **Supply ports of the top.** Each of the 20 supply taps was a port of its
  own (``VDD_AO_tap0`` and so on), and the netlist with supply pins left
  every one of them apart from the net that the cells use. The taps of a
  net are now shapes of one port named after the net, as in the UPF.
* **Global route of the top.** With the new engine views the incremental
  router stopped in the top's hold repair (GRT-0228, an edge usage of
  65,535, wrapped below zero), and a trial with 4 threads ended with
  overflow after repair. The top now repairs on its first global route and
  is routed again whole afterwards (GRT_INCREMENTAL=0), which takes under a
  minute there. The engine keeps the incremental route, and its stage is
  unchanged.

Engine
------

The first ECO round renamed 7 buffers, the second and the final stage
none. Both rounds repaired as in run 040, and the engine's timing and size
are unchanged: 53,377 cells, 813,597 um2 of cells, 53.95% utilization.

==============================  ================  ================
figure                          run 040           run 043
==============================  ================  ================
ECO round 1, setup after        +0.177 ns         +0.177 ns
ECO round 2, setup after        +0.175 ns         +0.175 ns
ECO round 2, hold (fast) after  +0.032 ns         +0.032 ns
ECO round 2, nets routed        2                 2
view logs, STA-1648 and 1650    48 a corner       0
==============================  ================  ================

The ECO rounds, final stage, GDS and views took 46.5 minutes with 8
threads. In the slow view, only the 14 ``param_word`` pins whose nets had
lacked parasitics changed (capacitance 2.8 fF to 5.0 fF, and their setup
and hold arcs by up to 9 ps). The LEF is unchanged.

Top
---

The top was built again from its grid, against the engine's new views.
Its first attempt stopped in global route (GRT-0228, above). With the whole
second route the stage ended with no overflow. The second ECO round then
left one net over the antenna ratio (a cumulative ratio of 272 against 200
at ``_6623_/A``) and the flow took a third round for the top, which put a
diode on it. The tree's log names each SRAM's tap::

    Table SRAM u_param_table.g_table\[1\].u_sram.u_macro: clock from
    clknet_leaf_11_clk, capture gate u_param_table.g_table\[1\].u_gate_capture.u_cell

The stages' reports are given in the following table (slow setup and fast
hold, in ns, on global-route parasitics and then on OpenRCX extractions).

==============================  ==========  ==========  ==========================
stage                           setup       hold        other
==============================  ==========  ==========  ==========================
global route, after repair      -0.010      +0.011      no overflow
detailed route                  -0.361      -0.051      0 violations, 4 antenna
                                                        nets, 11 capacitance
ECO round 1                     +0.035      -0.004      343 nets routed again
ECO round 2                     +0.176      +0.028      24 nets; 1 antenna net
ECO round 3                     +0.176      +0.031      3 nets; 0 antenna nets,
                                                        1 slew miss
ECO round 3 again               +0.176      +0.031      5 nets; 0 slew misses
==============================  ==========  ==========  ==========================

One slew miss stayed through all three rounds: a ``sg13g2_buf_1``
(``fanout890``) drove 200 um of a BIST data net to ``A_BIST_DIN[61]`` of
table 0, 0.613 ns against the SRAM's 0.595 ns, and the top's first
sign-off run on this layout failed its electrical check on it.
``repair_design`` judges such a net by its Steiner estimate and left it.
The ECO now sizes each small buffer that drives a pin over its slew limit
to ``sg13g2_buf_4`` (``ECO: 1 drivers of pins over their slew limit sized
to sg13g2_buf_4``). Only the third round was run again with it; a build
from a clean checkout applies the rule from the first round, where the miss
first showed, so its later rounds may differ from these. Against run 040, the tree has 3
fewer delay buffers (221) and repair after the tree put in 266 hold buffers
(315 before). The top's worst setup path after the last round is no longer
a table SRAM read. The clock insertion that the top's views give is shown
in the following table with that of run 042.

========  ========================  ========================
corner    ``clk`` earliest, latest  ``clk`` earliest, latest
          run 042 (ns)              run 043 (ns)
========  ========================  ========================
slow      1.86, 5.02                1.86, 4.71
typical   1.17, 3.26                1.16, 3.01
fast      0.76, 2.30                0.76, 2.09
========  ========================  ========================

The latest sink is now an engine register, not a table SRAM. ``ring_clk``
is unchanged (1.21 to 1.31 ns slow). The top's LEF has 171 pins: the 168
signal pins and one supply port each for VDD_AO (five shapes), VDD_AZ
(five) and VSS (ten).

The top took 1 hour 47 minutes from its grid to its views with 8 threads,
beside CI and the engine's sign-off runs, 52 minutes of it in detailed
route.

What was not done
-----------------

The engine's detailed route was not run again, and the flow as committed
would rebuild it with the same settings. The top's GRT-0228 stop was not
traced to a net.
