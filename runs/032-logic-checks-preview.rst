032 Logic checks on the placed databases
========================================

The sign-off command's size, structure, crossings and gate-level checks were
run once on the placed databases of run 013 (RTL of commit e598447), copied
out of the flow's build folder, to see what the first full pass will meet::

  signoff run signoff/azp_top.toml    --only crossings,structure,size
  signoff run signoff/azp_engine.toml --only crossings,structure,size,gatesim

Result
------

=========================  ==============================  ==============================
check                      top                             engine
=========================  ==============================  ==============================
size                       pass, 6,232 synthesized cells   pass, 48,382 synthesized cells
structure                  pass, 6 of 6                    pass, 6 of 6
crossings                  fail: no ``[[crossing]]``        pass, 4 of 4
                           entries yet (164 crossings)
gatesim                    not run                         fail, 0 of 24 runs
=========================  ==============================  ==============================

The engine's gate-level runs passed from the all-ones start and failed from
two of the three random starts, each on the first status read after reset::

  BENCH FAIL at 3130.6 ns: STATUS 0x00004000 after reset, expected OFF with no table, pass, load or flag

The same failure appears in the RTL bench when it starts from random values
(``+verilator+rand+reset+2 +verilator+seed+2``), together with a load count
of 466 after a ``TABLE_HIGH`` write without a load. The cause is the
register clock gates. When the synchronized reset happens to start low,
there is no reset edge, and an edge-driven simulation resets a flop only on
clock edges while its reset is held. A closed gate gives none, so the
gated registers kept their random values. Silicon resets them asynchronously
and is not affected.

Fix
---

Every register clock gate now also opens while its reset is held (commit
9e2f33d). All twelve bench runs then pass from random starts with seeds 2
to 6, and the engine bench passes at every length. The gate-level runs
were not repeated, because the netlists predate the change.

The top's crossings need their entries in ``signoff/azp_top.toml``: the
power-good synchronizer and the loss flag's asynchronous set, the two
handshakes' synchronizers, the held command and status words as qualified
data, and the two reset synchronizers. The drafts are in the run's
``crossings/unlisted.toml``.

With the entries written into ``signoff/azp_top.toml``, the top's crossings
check passes 13 of 13 items on the same database. The loss flag's
asynchronous set is listed under the scheme ``other`` with its reason, which
the check prints as not verified.
