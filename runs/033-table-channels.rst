033 Channels beside the parameter tables
========================================

Run 016 found the top's global route overflowing at the row of the two
parameter tables, which stood side by side in the middle of the spine below
both north engines' pins. Over a table Metal1 and Metal3 are blocked and
Metal2 and Metal4 only partly free, so nets between the spine's south half
and those pins had no vertical path.

Fix
---

The engine's signal pins now stand in two groups on its south edge, 20 um in
from each corner: the 143 inputs within 240 um at the west end and the 25
outputs within 100 um at the east end (``ENGINE_INPUT_SPAN``,
``ENGINE_OUTPUT_SPAN``). Each table lies halfway up the spine, centered below
the 980 um pin-free middle of one engine column. Nets crossing the table row
pass in three vertical channels: 558 um at the west end, 615 um between the
tables, 218 um at the east end. The specification (11.1 and 11.2) and review
row R23 say so. Both levels were rebuilt from commit 2d06927 (RTL of
59f942d), the engine through detailed route and the top through global
route, with the engine's views taken after its tree.

The top's global route then still overflowed in its first pass, over the
tables where the ``param_word`` nets run east-west and in the channel
between the tables just below their row. In the second try the flow
crashed in the router's rip-up passes (GRT-0229, an edge usage of 65,535 in
that channel). A scratch session of the same route converged in 18 passes at
the engine's adjustments, in 11 at 0.5 on Metal2 and 0.4 on Metal3, and in
10 at 0.4 and 0.3. The top's cells are sparse, so its Metal2 and Metal3 are
not crowded by pin access as the engine's are, and the top now routes at
0.5 and 0.4 (``TOP_GRT_ADJUST``).

Two other faults of the top showed at this global route and were fixed in
the flow. Repair skips a net held by case analysis, so ``scan_mode``'s net
across the spine kept a slew of 4.3 ns against the 2.51 ns limit; the top's
flow constraints now leave ``scan_mode`` free, with a false path from it. The
tree builder gave the gated parameter clock's root 16 branches against the
fanout limit of 8; the clock tree stage now puts every load of such a buffer
behind two new buffers of equal depth.

Results
-------

The table below compares the first pass of the top's global route (overflow
in units of tracks, adjustments of 0.65 on Metal2 and 0.5 on Metal3 in both
rows) and the result of the whole stage.

==========================  ================  ================
figure                      run 016           run 033
==========================  ================  ================
first-pass overflow         41,241            5,355
rip-up passes to zero       77                11 (at 0.5, 0.4)
setup WNS, slow (ns)        no figure         +0.008
hold WNS, fast (ns)         no figure         -0.080 (2 endpoints)
slew violations, repair     106 before        11 before, 0 after
==========================  ================  ================

The engine with the new pin groups::

  placement              setup +0.041 ns
  global route (slow)    setup -0.151 ns, TNS -0.684 ns; hold +0.032 ns (fast)
  congestion             Metal2 53.5%, Metal3 43.8%, no overflow
  clock insertion        2.404 ns max, 1.998 ns min (slow view)

Not checked here
----------------

The top was placed and routed against the engine's views after its tree,
not its final views. The hold misses of the top at global route are left to
the ECO stage.
