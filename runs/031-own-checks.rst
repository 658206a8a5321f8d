031 Power intent check and four-state simulation
================================================

Two of the project's own sign-off checks were run for the first time, on
the RTL of commit 3586509 and the top netlist synthesized from it
(``make synth-top``, engines as black boxes). The engine's pin list was taken
from its Liberty view of an earlier engine build, which has the same ports.

Power intent check
------------------

``make check-upf`` runs ``scripts/check_upf.py``. It executes the UPF in a Tcl
interpreter, reads the netlist through yosys and the kit's Liberty functions,
and checks the following items:

* the PD_AZ elements are exactly the four ``azp_engine`` instances, no element
  lies inside an engine, and every other cell falls in PD_AO by its scope,
* every engine output bit drives only the listed data pin of a clamp, and
  every listed clamp is fed by exactly one engine output,
* each clamp cell gives the clamp value while isolating and passes its data
  when open, with its enable on ``isolation_n`` through buffers at most,
* ``isolation_n`` comes through gates from registers in ``u_power_seq`` and
  ``scan_mode`` only, depends on those registers, and opens every clamp in
  test,
* every engine input bit has one driver, which is not an engine.

The synthesized top passes all 119 items in 3 s::

   PASS PD_AZ elements: u_engine0 u_engine1 u_engine2 u_engine3 are exactly the 4 instances of azp_engine
   PASS u_clamp2 clamps: 25 sg13g2_and2_1, enable on isolation_n
   PASS isolation_n sources: 2 gates from port scan_mode, u_power_seq.isolate$_DFF_PN1_.Q, u_power_seq.loss_flag$_DFFE_PN1P_.Q
   UPF CHECK PASS (119 of 119 items passed)

``make check-upf-bad`` removes clamp ``u_clamp2.g_bit[5].u_gate`` from a copy
of the netlist and connects its engine output to the clamp's load. The check
fails on it, as it must::

   FAIL clamp instances: 100 listed, 99 found in the netlist; missing: u_clamp2.g_bit[5].u_gate
   FAIL u_engine2 output cell_data: cell_data[4] drives sg13g2_dfrbpq_1 u_merge.g_lane[2].g_entry[0].entry[4]$_DFF_PN0_ pin D, not a clamp; ...
   UPF CHECK FAIL (117 of 119 items passed)

The netlist carries no supply pins, so the rail that each cell is connected
to in the layout is not checked here. The check also does not judge level
shifters (both rails are 1.2 V) or the clamp placement.

Four-state simulation
---------------------

``make fourstate-rtl`` runs the Icarus bench in ``tests/fourstate``. Icarus
reads neither the engine package nor some generate-loop assignments of the
top, so yosys elaborates both levels into plain Verilog first, the top
flattened so that its registers carry the names of the synthesized flops.
The bench's ``azp_engine`` wraps the real engine and drives every engine
output to X unless the switch is on, power good is high, the engine reset is
released and the clamps are open. The 2059 flops of the synthesized top are
checked for X after each step and every 256 cycles, and every delivered group
is compared with the ``resume`` case.

The sequence loads the table, powers up, runs at full rate, powers down in
the third group, resumes from ``NEXT_GROUP``, loses power good in mid-group
at full rate and resumes again for two groups. It passes::

   FOURSTATE PASS power-down in mid-pass             2059 always-on flops known
   note at 90267.7 ns: power good lost at input beat 142, output beat 19 of group 36
   FOURSTATE PASS loss of power good                 2059 always-on flops known
   FOURSTATE PASS end of pass                        2059 always-on flops known
   FIGURE groups_delivered 6

``make fourstate-bad`` holds ``isolation_n`` high, so the clamps never close.
The bench then fails at its first check, as it must::

   FOURSTATE unknown flop u_merge.cell_ready[0]$_DFF_PN0_
   FOURSTATE FAIL at 147.7 ns: reset: 1127 of 2059 always-on flops unknown

The runs are summarized in the following table.

==================  =========  ==========
target              result     duration
==================  =========  ==========
check-upf           pass       3 s
check-upf-bad       fails      3 s
fourstate-rtl       pass       101 s
fourstate-bad       fails      6 s
==================  =========  ==========

Not covered
-----------

The simulation uses the RTL, not the final netlist. The engine's internal
state is kept while it is off, so only its outputs are made unknown, and the
engine reset is not proven to clear every register that matters. Clock gate
latches and SRAM contents are not in the flop list. The last resume runs two
groups, not to the end of the case.
