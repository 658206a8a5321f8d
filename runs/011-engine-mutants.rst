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
