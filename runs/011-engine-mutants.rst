011 Mutants and coverage at both levels
=======================================

The function checks were run with ``signoff run --only bench,mutants`` (and
``coverage`` at the top) on commit c3347ec, the first with clock gating. The
engine's own bench was then added as an extra bench of the engine's
configuration (commit 7b6c545) and the engine's draw was run again.

Result
------

==========================  ==================  ==================
figure                      top                 engine
==========================  ==================  ==================
bench items                 16 of 16            15 of 15
full draw caught            28 of 30 (93.3%)    25 of 30 (83.3%)
control draw caught         17 of 20 (85%)      19 of 20 (95%)
line coverage               98.5%               not run
branch coverage             98.2%               not run
==========================  ==================  ==================

The bars are 85% of the full draw and 70% of the control draw. The top
passes both. The engine misses the full draw by one mutant.

Survivors and their cause
-------------------------

At the top, a surviving mutant of the merge's last-beat compare
(``beat == 127`` read as ``beat == 63``) showed that the core-reset run cut the
output at beat 71, before two agreeing status snapshots could carry the early
count to the ring side. The run now cuts from beat 100, and the mutant
planted by hand fails it. The other top survivors change nothing at the
ports: the march order of a fault-free SRAM model (``going_down``), a capture
of a table word that is stable while it is pending, a pipeline tag whose
reset value is flushed during the engine's reset, and one reorder entry's
gate enable.

In the engine, three survivors were answered by new runs of the engine bench:
the BIST background pattern (write and read back every background against
every other), the stage 2 frame wait (``spaced``: single lines to an idle
engine, with a fixed latency of 368 cycles) and the early bank claim
(``handover``: the output held at each line's first cell, with one stall count
per line). Five remain, and no input sequence at the engine's ports shows
them:

* ``u_correction.position_delay`` without reset: its values are flushed in 7
  cycles while the tags, which are reset, mark every frame invalid.
* bit 2 of ``write_pointer - base`` in the overlap buffer's fill count:
  ``base`` moves in steps of 8, so the compare depends only on bits 3 and up.
* ``issue_first`` stuck low in the bin reader: with five reorder regions the
  hold of line ``n`` is always read before line ``n+2`` can issue.
* ``A_REN`` high during writes: the write-through data is never captured.
* bit 0 of ``write_pointer + 1``: the pointer is even at every line start,
  because each beat carries two samples.

The engine's full draw therefore stays at 25 of 30 and is listed in
``signoff/pending``. The design and the draw were not changed.

Later draw
----------

The timing changes of commit e598447 moved some of the engine's expressions,
and with them the draw. On that commit the engine catches 26 of 30 of the
full draw (86.7%) and 19 of 20 of the control draw, with 100% of lines and
branches covered, so the full draw passes and its pending row was removed.
The four survivors of the full draw are four of the five listed above.

The reset change of commit 9e2f33d moved the draw again. On that commit the
engine catches 25 of 30 of the full draw, with the five survivors listed
above, and the row in ``signoff/pending`` is back.

Survivors on the frozen RTL
---------------------------

The five survivors were studied again on the frozen RTL (59f942d) for an
input sequence that a user of the engine may apply and that changes an
output. None was found. Four of them (the position delay, bit 2 of the fill
count, the first-frame flag and bit 0 of the pointer increment) change no
output for any input while ``scan_mode`` is low, for the reasons above. The
read enable during writes shows at the ports only after a read and a write
to the same store bank in one cycle, which the bank handover rule of
section 2.5 of the specification excludes, or after a ``bist_compare`` with
no read in the cycle before, which the interface does not allow. These
findings come from reading the RTL. No simulation other than the sign-off
benches was run for them. A whole mutant check of the unchanged benches on
commit 3834393 gave the same 25 of 30 and 19 of 20.

Store bank access check
-----------------------

The engine bench now checks the handover rule where it can be seen, at the
pins of each store SRAM. In no cycle may a bank be both read and written:
the first write of a line lands after the last read of the line before
(specification, section 2.5), and a BIST access is a write or else a read
(interface, section 2). The check is bound to the SRAM macro by its module
name, so it runs alike on the RTL and on the flattened netlist that the
mutant check simulates. The survivor ``A_REN`` high during writes breaks it
at the first write of the first line. Because it watches pins inside the
engine, the check belongs in the engine's own bench, which sign-off runs as
an extra bench and does not count at a release. The design's bench, which
may not reach inside the design, is unchanged.

The check was seen to fail on a copy of the RTL with ``A_REN`` tied high,
in all six runs of the engine bench, and on one with ``A_BIST_REN`` tied
high, in the BIST run. On the unchanged RTL all six runs pass, also at
``FFT_LENGTH`` 8 and 32. These runs were built with Verilator from the
engine bench alone, outside sign-off, from a start of zeros and of ones.
With the check added, ``signoff run --only bench,mutants`` gave the same
figures on commits 370ec31 and f25d78b, and ``--only coverage`` was run on
370ec31. The results are given in the following table.

==========================  ==================
figure                      engine
==========================  ==================
full draw caught            26 of 30 (86.7%)
control draw caught         19 of 20 (95%)
line coverage               100% (648 of 648)
branch coverage             100% (230 of 230)
==========================  ==================

The full draw now passes, and sign-off asks for its row in the pending
list to be removed. The four other survivors remain, for the reasons given
above. A release counts the design's own bench alone, with which both
draws reach 80%, so the full draw would still miss its bar there.

Release counting
----------------

A release counts the design's own bench alone, and ``--release`` does not
combine with ``--only``. The engine's draw was therefore run with a
throwaway configuration, not committed, that includes the engine's limits
and repeats its base configuration without the extra bench. On commit
18cacb0 it gave the following lines.

::

   FAIL  mutants      1 of 2 items passed, 354 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The survivors of both draws, and the runs of the engine bench that catch
them, are given in the following table. Each was run on all six runs of
the engine bench.

====== ======= ============================================================== ====================
Mutant Draw    Place and change                                               Engine bench run
====== ======= ============================================================== ====================
1      full    ``u_correction.position_delay`` without reset                  none
2      full    bit 2 of ``write_pointer`` stuck at 0 in the fill count        none
6      full    ``background[0]`` stuck at 1 in the collar's ``2'd1`` item     ``bist``
8      full    ``issue_first`` stuck low in the bin reader                    none
16     full    ``A_REN`` of bank 0 stuck high during writes                   all six (bank check)
31     full    bit 0 of ``write_pointer + 1`` stuck at 0                      none
90     control ``u_input_stage.beat_loaded`` without reset                    none
97     control correction ``idle`` term stuck at 0                            ``spaced``
107    control ``read_bank == i`` inverted in ``bank_claimable``              ``handover``
109    control ``tag_delay[3]`` inverted in the correction ``idle``           ``spaced``
====== ======= ============================================================== ====================

Mutant 6 writes 0xAAAA_AAAA, and 0x5555_5555 inverted, in place of the
solid background, and compares against the same pattern. The top drives
only the solid and checkerboard backgrounds, so a fault-free SRAM still
passes, and the checkerboard half of the march then rewrites every word.
Nothing at the top's ports differs. Mutant 16 shows only after a read and
a write of one bank in one cycle, as found above. Mutants 97 and 109 stop
the stage 2 frame grid from waiting at position 0, so a line into an idle
engine reaches its first cell 369 to 380 cycles after its first beat
instead of at one fixed figure. The specification states no such latency,
so the top's bench has no rule to hold them to, and they stay.

Mutant 107 offers the early bank claim of section 2.5 of the
specification to the bank that is not being read. The output stays
correct, but stage 1 then waits longer for one bank than for the other.
Section 2.5 hands both banks over by one rule, so the top's
``backpressure`` run now ends with a pass of the ``resume`` case with
``in_valid`` held high and the output held for 200 cycles at the first
beat of every group. Every group from the fourth on must hold the link for
as many cycles as the group before. The unchanged RTL gives 119 cycles in
each. With the mutant, its ``.cmd`` file gives the following lines.

::

   BENCH FAIL at 252114.3 ns: group 36 held the link for 140 cycles and group 35 for 98, with the output held alike
   BENCH FAIL at 252114.3 ns: group 37 held the link for 98 cycles and group 36 for 140, with the output held alike
   BENCH FAIL backpressure: 6 errors

The figures before and after the check, on commits 18cacb0 and f648bb6,
are given in the following table. The top was run with
``--only bench,coverage,mutants``.

======================================= ================== ==================
Figure                                  Before             After
======================================= ================== ==================
engine full draw, release counting      24 of 30 (80%)     24 of 30 (80%)
engine control draw, release counting   16 of 20 (80%)     17 of 20 (85%)
top bench items                         16 of 16           16 of 16
top line coverage                       98.5% (1283/1303)  98.5% (1283/1303)
top branch coverage                     98.3% (510/519)    98.3% (510/519)
top full draw                           28 of 30           28 of 30
top control draw                        15 of 20           15 of 20
top bench simulation time, 12 runs      12.9 s             14.2 s
======================================= ================== ==================

With the extra bench counted, as outside a release, the engine's draws
stay at 26 of 30 and 19 of 20 on both commits.

The engine's full draw still misses its bar at release counting, so
``signoff run --release`` would fail on the engine. None of its six
survivors changes anything at the top's ports that the specification or
the interface rules on. Gate-level runs of the changed bench were not made.

Fourth attempt
--------------

The engine's own bench was tried as its design bench on a throwaway
configuration (run 051). The command refuses it, because the store bank
check is bound inside the design (``bench/inside``). With the check cut
from a copy, the bench alone catches 24 of 30 of the full draw and 19 of 20
of the control draw, with 100% of lines and branches. Mutant 6 is then
caught and mutant 30, a twiddle multiplier bit that the top's bench
reaches, survives, so the release figure stays at 24 of 30 and the
configuration was not changed.
