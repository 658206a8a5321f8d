..
   ===========================================================================
   design_review.rst : design review findings and their coverage
   ===========================================================================

######################################
AZP Azimuth Processor: Design Review
######################################

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added rows R12
to R17, rows R18 to R23 were found while the specification was written,
rows R24 to R33 by the checks of the final layouts, and rows from R34 on in
the released design.
Each row gives the failing case, its severity, the fix in the specification
and the tests, make targets or runs that cover it. What no test covers is
marked as not covered.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Parameters change every group, walk 0 then 3 bins over the line. Stage 2 of line n
       runs after line n+1 has latched its own word, so line n would be
       focused with its neighbour's walk and correction rates.
     - high
     - Deramp fields latched at line start. Walk and correction fields copied
       at the line's first store write into a register of that bank
       (specification 2.1).
     - bench run ``params``, in which every group has its own word and the
       case generator asserts that a neighbour's word changes at least 64
       beats of each group
   * - R2
     - Tones at 0, fs/16 and 2fs/16 with walk and chirp 0 appear twice, since
       FFT 2 spans two coarse bins when subarrays hop by half their length.
     - high
     - Only the central half of each FFT 2 frame is kept, 128 cells per group
       in ascending frequency (specification 2.7).
     - model checks of the tones and of the output order (``make
       model-check``, in CI); bench run ``tones``
   * - R3
     - Frequency word 2^32 with no chirp: 15 resolved phase bits give a spur
       at -86.4 dBc, against better than 90 dBc.
     - high
     - Seven correction bits, 17 resolved phase bits (specification 2.2).
     - model SFDR measurement, worst case 95.9 dBc (``make model-report``,
       specification 14.1). The measurement has no limit of its own and
       fails on nothing.
   * - R4
     - ``FFT_LENGTH`` 8 gives a 32-point FFT 2 that two 16-entry reorder buffers
       cannot hold.
     - medium
     - Reorder buffers of ``256 / FFT_LENGTH`` entries.
     - engine synthesis at 8, 16 and 32 (run 005); engine bench at 8, 16
       and 32 (``make bench-engine``, in CI)
   * - R5
     - Power good falls at full rate. Through a synchronizer and a register
       the clamps close three cycles late, and unknown engine outputs reach
       always-on flops. After power-up the distributor resumes mid-group. A
       one-cycle high power good during the ramp releases reset onto a low
       rail.
     - high
     - Asynchronous loss flag ORed into the clamp enable, bounded by a
       maximum delay. Power good must be stable for 64 cycles. A loss stops
       the pass, clears the counts and drops the switch (specification 4.2).
     - bench run ``powerloss``, with a loss at full rate and glitches on
       power good while the rail ramps; four-state run on the elaborated RTL
       (``make fourstate-rtl``, in CI, run 031); ``make fourstate-netlist`` on
       the final engine and the final top, through two power cycles and a
       power-good loss at full rate (runs 037, 039 and 040). Its bad inputs
       (``make fourstate-netlist-bad``, one of them the loss flag without its
       asynchronous set) have no run on record.
   * - R6
     - BIST started during traffic: ``A_MEN`` high next to an ``A_BIST_EN``
       change, and both tables overwritten and used afterwards.
     - high
     - BIST refused during a pass, guard cycles around ``A_BIST_EN``, valid
       flags cleared, engines reset after BIST (specification 7).
     - bench run ``bist``: BIST with the engines off and on, refused
       during traffic and during a load, and traffic refused until a table
       is loaded; BIST of all ten SRAMs on the final netlists (``make
       bist-netlist``, runs 035, 037, 039, 040 and 047); the guard cycles at
       the pins of all ten SRAMs in the final netlists, low at the last edge
       that samples the old ``A_BIST_EN`` and the first that samples the new
       one, around all 24 changes of the BIST run (``make bist-guard``, run
       047). The march's first write comes at the edge after that, which
       meets the datasheet's note only as specification 7 reads it.
   * - R7
     - ``rst_n`` during beat 141: the count restarts and every later line is
       misaligned. The table select resets too.
     - medium
     - ``in_ready`` low after ``rst_n`` until a new start, whose first beat is
       the first beat of a group. Valid flags cleared by ``rst_n``.
     - bench run ``core_reset``: ``rst_n`` in mid-traffic with ``in_valid``
       held high, then a new start with its first beat already offered, and
       every output group compared with the model
   * - R8
     - Swap requested during the last group of a pass: the read-ahead has
       already fetched the next pass's first word from the old table.
     - medium
     - A pending swap is applied at the start command, before the read of the
       pass's first group (specification 3.2).
     - bench runs ``swap`` (swap requested in the last group of a pass,
       then a pass on the new table) and ``powercycle`` (swap while the
       engines are off)
   * - R9
     - A power estimate of 42 mW on VDD_AZ is below what the store SRAMs and
       the flops draw. At about 100 mW a TopMetal1 strap in the 40 um channel
       drops 1.3%, above the top's share.
     - high
     - Estimate 100 mW on VDD_AZ and 15 mW on VDD_AO. TopMetal2 straps over
       each engine column, joined to the engine's TopMetal1 pins. Drop split
       1.2% top and 0.4% engine (specification 12).
     - top drop on the first floorplans (``make ir-top``, runs 008, 010
       and 012), within the top's share on every rail in run 013; the
       sign-off command's drop on the final top, at most 0.115% on VSS (run
       041), and on the final engine, 0.013% (runs 034 and 040); combined
       drop of both final levels at 1.25 times the workload's power, at most
       0.154% on VSS (``make combined-ir``, runs 037 and 039 to 041)
   * - R10
     - A 300 um spine leaves the top at about 80% density.
     - medium
     - Spine about 400 um, ring and BIST in the west band.
     - top placement (run 010); the top's global route without overflow
       (runs 033 and 037)
   * - R11
     - The plan's utilization and the sign-off figure differ by 4 points.
     - medium
     - Utilization counted as cells and SRAMs over the engine core, the
       sign-off basis (specification 11.1).
     - floorplan check at global placement (``make floorplan-check``, in
       CI, and run 010) and on the final layouts (``make
       floorplan-check-final``, runs 037, 039 and 040); utilization of the
       final engine, 53.95% (run 034)
   * - R12
     - A target that walks from bin 3 to bin 4 in mid-line gets a phase step
       of -168.75 degrees at the walk, which a chirp cannot remove. The two
       halves nearly cancel.
     - high
     - Oscillator 2's phase includes ``-walk(s) (N - 1) / (2 N)`` of a turn
       (specification 2.6).
     - model check of a target that walks from bin 3 to bin 4 in mid-line,
       at ``FFT_LENGTH`` 8, 16 and 32 (``make model-check``, in CI); the
       RTL's walk term compared with the model in the bench run ``params``
       (walk rate 48) and the engine bench (a walk of three bins)
   * - R13
     - Power-up requested soon after a power-down: the board still holds
       power good high, and a sequencer that raises the switch before waiting
       for a low power good hangs.
     - high
     - The sequencer waits for a synchronized low power good before it raises
       the switch, also after ``rst_n`` (specification 4.1).
     - bench run ``powercycle``, in which a ``POWER_UP`` sent while power
       good is still high waits in ``WAIT_LOW``
   * - R14
     - A pass resumed after a loss restarts at group 0 with word 0, and the
       groups still inside the engines are lost.
     - high
     - The start command carries the first group. ``NEXT_GROUP`` counts groups
       fully output, and the upstream resends from it (specification 3.3).
     - bench runs ``powercycle``, ``powerloss`` and ``core_reset``, each of
       which resumes from ``NEXT_GROUP``
   * - R15
     - A load interrupted by ``ring_rst_n``, or a BIST in mid-load, leaves a
       valid flag over a partly loaded or overwritten table.
     - high
     - The flag is cleared at ``LOAD_START`` and set only after word 255.
       Either reset aborts the load, and BIST is refused during a load
       (specification 3.2).
     - bench runs ``ring_reset`` (load cut by ``ring_rst_n``) and ``bist``
       (``BIST_START`` refused during a load)
   * - R16
     - During scan shift ``az_switch_en`` follows the pattern and turns the
       engines' supply off. Power good then sets the loss flag asynchronously.
     - high
     - ``az_switch_en`` forced high and the loss flag's set blocked while
       ``scan_mode`` is high (specification 4.3).
     - bench run ``registers`` on the RTL (switch enable held, and no loss
       flag, with ``scan_mode`` high); ``make scan-shift-top``, which watches
       ``az_switch_en`` through every shift and capture of the final
       netlists, with power good from a model of the board's switch, and its
       bad input, the final top without the ``scan_mode`` term of the switch
       enable (``make scan-shift-switch-bad``). The netlist run keeps power
       good high, so the blocked loss flag rests on the RTL run alone.
   * - R17
     - An output group cut short leaves the receiver, which counts 128 beats,
       displaced for every later group.
     - high
     - Output ``out_first`` with beat 0 of every group (interface 1).
     - bench runs ``powerloss`` and ``core_reset``, each with a group cut
       short and ``out_first`` checked on the next
   * - R18
     - A ring command acknowledged by the core just before ``rst_n`` is taken
       again after the reset, because the ring side has not yet seen the
       acknowledge.
     - medium
     - The core discards a request in flight while ``rst_n`` is asserted
       (specification 5).
     - bench run ``core_reset``, in which commands that reach the core
       during ``rst_n`` and in the first cycle after it are discarded with
       ``REFUSED`` set
   * - R19
     - The cell at -fs/2 lies in the middle of coarse bin ``N/2``, so that bin's
       central half is split across the start and the end of a group.
     - medium
     - The reorder holds the lower quarter of bin ``N/2`` to the end of the
       line (specification 2.7).
     - model check of the output order, every cell once in ascending
       frequency at ``FFT_LENGTH`` 8, 16 and 32 (``make model-check``, in CI);
       all 128 cells of every group compared with the model in the bench
       runs ``tones`` and ``workload``
   * - R20
     - The BIST fail flag of a powered-off engine is clamped to 0, which reads
       as a pass.
     - medium
     - Engines that are off, or lose power during BIST, report not tested,
       from the sequencer's state (specification 7).
     - bench run ``bist``, with the engines off and with a loss of power
       good during BIST
   * - R21
     - ``rst_n`` asserted at the ``ring_clk`` edge that captures a status
       snapshot resets the snapshot flops while they are sampled. The ring
       side can then keep a ``NEXT_GROUP`` with some bits cleared until the
       next start command.
     - low
     - The ring-side copy is updated only when two successive snapshots
       agree on it (specification 3.3).
     - ``make snapshot-reset``: an RTL run of the top with real traffic in
       which 12 chosen status captures take a snapshot with some or all
       progress bits cleared, the last with ``rst_n`` asserted 1 ns after
       the capture edge. ``NEXT_GROUP``, read over the ring, never shows the
       corrupted value. With the agreement term taken out of a copy of the
       crossing it shows it at six of the injections
       (``make snapshot-reset-bad``). Since the group count is kept
       through a core reset, the last injection is read while ``rst_n`` is
       still held. The race itself is modelled
       by forcing the snapshot, since a zero-delay simulation cannot place
       it.
   * - R22
     - The ring domain has 202 flops and the top's ``clk`` domain about 1,850.
       One ring chain cannot be within 10% of the mean of the top's four
       chains unless a chain mixes clocks, which needs a lockup latch and an
       unsynchronized path in shift.
     - low
     - Chains are balanced within their level and clock domain
       (specification 9).
     - floorplan check on the stitched databases (run 017) and on the final
       layouts (runs 037, 039 and 040); chain lengths measured by the scan
       shift on the final netlists (``make scan-shift-top``, runs 035, 037,
       039 and 040)
   * - R23
     - The two parameter tables side by side in the middle of the spine lie
       below both north engines' pins. Nets between the spine's south half
       and those pins cross the tables' row, where Metal1 and Metal3 are
       blocked and few vertical tracks are left, and the first global route
       of the top overflowed there (run 016).
     - high
     - Each engine's pins stand in two groups at the ends of its south edge,
       and each table lies below the pin-free middle of one engine column
       (specification 11).
     - top global route (run 033), and again without overflow on the
       rebuilt top (run 037)
   * - R24
     - Hold repair on the routed top put delay cells between engine outputs
       and their clamps. Those cells lie in the always-on domain and carry
       an unpowered engine output to the clamp's input (run 035).
     - high
     - Nothing but antenna diodes may stand between an engine output and its
       clamp. The top's stages keep those nets out of repair
       (specification 10).
     - UPF check on the final top, 119 of 119 items (``make
       check-upf-final``, runs 037, 039 and 040), and its bad inputs, a
       bypassed clamp and a delay cell ahead of a clamp (``make
       check-upf-bad``, runs 037 and 040)
   * - R25
     - The engine's abstract had no gate areas, so the antenna checks of the
       top's flow and of sign-off left out the engines' inputs. A long top
       wire can reach an input gate on a lower metal than the diode beside
       the pin.
     - medium
     - An antenna diode beside each engine input and beside each gate that
       an engine drives, and the gate and diffusion areas of each engine pin
       in its abstract (specification 11.2). The kit's deck, counting a
       diode only where the metal so far reaches it, runs on the top's GDS.
     - ``make antenna-strict-top`` and its bad input (``make
       antenna-strict-bad``, runs 039 and 040). The strict deck failed on
       engine 2's ``param_word[24]`` input at a ratio of 1,315 before the
       abstract had gate areas (run 039) and passes on the top of run 040,
       with four gate shapes at 200.2 and 200.5 within its 220. The sign-off
       command's antenna check, which now reads the gate areas, passes on
       the same top (runs 040 and 041)
   * - R26
     - Repair names a port's buffer after the port with unescaped brackets.
       The parasitics of each ECO round could not be mapped to those nets,
       so the engine's second round and its Liberty views read 14 nets
       without their parasitics (runs 040 and 042).
     - medium
     - Each ECO round renames such buffers before it extracts, and the views
       read an extraction of the final database.
     - view logs with no unmatched name (run 043); hand-off SPEF read-back
       with 0 nets unannotated (``make handoff-check``, run 046)
   * - R27
     - The tree builder balanced the parameter tables' SRAMs with the
       engines, whose views carry their insertion delay, and clocked each
       SRAM 0.64 ns after the register that captures its read data. The
       read path had +0.053 ns at sign-off (run 041).
     - high
     - The tree is built without the SRAMs' clock pins, and each is joined
       after it to the leaf that clocks its table's capture gate.
     - top sign-off run 044: the read path at +0.809 ns, hold at the SRAMs'
       inputs +0.041 ns (fast)
   * - R28
     - Each of the top's 20 supply taps was a port of its own, so the
       netlist with supply pins left every port apart from the net that the
       cells use, and its names differed from the UPF's.
     - high
     - The taps of a net are shapes of one port named after the net.
     - hand-off netlist read-back with supply pins (``make handoff-check``,
       run 046); top LVS 11 of 11 and the floorplan check's tap count (run
       044)
   * - R29
     - The top's incremental global route stopped in hold repair on an edge
       whose usage wrapped below zero (GRT-0228), and another trial ended
       with overflow after repair.
     - medium
     - The top repairs on its first global route and is routed again whole.
     - top global route without overflow (run 043); the stop itself was not
       traced to a net
   * - R30
     - A ``sg13g2_buf_1`` drove 200 um to a table SRAM's BIST data input at
       0.613 ns against the pin's 0.595 ns limit, and three rounds of
       ``repair_design``, which judges the net by its Steiner estimate, left
       it (run 043).
     - medium
     - The ECO sizes each small buffer that drives a pin over its slew limit
       to ``sg13g2_buf_4``.
     - top sign-off electrical check, 37 of 37, worst slew 0.481 ns (run
       044)
   * - R31
     - The clock tap buffer that run 043 placed 26 um below each table SRAM
       drove the SRAM's small clock gate over Metal3 alone, at an antenna
       ratio of 232.6 in the strict deck, while the sign-off command's
       antenna check, which reads the gate area from the SRAM's LEF, passed
       (run 044).
     - medium
     - A diode is placed beside each table SRAM's clock pin at the tap.
     - strict antenna deck on the tops of runs 047 to 050: no gate at the
       table SRAMs' clock pins over 200
   * - R32
     - The top's third ECO round inserted diodes on its last antenna nets
       but left one net (``net2748``, five gate pins) at a cumulative ratio
       of 292 on Metal4 against 200, in both the sign-off command's check
       and the strict deck (run 047).
     - medium
     - The top's ECO has a fourth round, which puts a diode beside every
       gate of a net still over the ratio. A single diode there moved the
       miss to another gate of the net (205.6 on Metal3, run 048).
     - top sign-off antenna check, 0 nets, and strict antenna deck, 4 gate
       shapes within the 220 tolerated (run 050)
   * - R33
     - The fourth ECO round named its diodes after the round
       (``5_6_eco_diode_1``). A name that starts with a digit is no Verilog
       identifier, OpenROAD wrote it unescaped, and every reader of the
       top's final netlist refused it (run 049).
     - medium
     - ECO cells are named with a leading word (``eco_diode_5_6_eco_1``).
     - scan, BIST, four-state and power-intent runs and the hand-off
       netlist read-back on the netlist of run 050
   * - R34
     - Engine at ``FFT_LENGTH`` 32, output taken one cycle in nine. Stage 2
       issues frame 30 of line n while the reorder reports one free region,
       and FFT 1 claims the bank for line n+2. That region is the one frame
       30 takes in the same cycle, so frame 31 waits 36 cycles, and line
       n+2's first write reaches the bank before frame 31's last read.
       Cells 122 to 125 of line n come out wrong. With the output held low
       for 400 cycles, line n+2 is written whole, up to 99 cells of line n
       are wrong, line n+2 is never read and ``idle`` rises with its cells
       owed.
     - high
     - The early claim counts a frame issued in the same cycle among the
       frames that need a region (specification 2.5).
     - engine bench runs ``slowoutput`` and ``heldoutput`` at
       ``FFT_LENGTH`` 8, 16 and 32, every cell and line checked and
       ``idle`` checked against the cells owed. With the old comparison
       they fail at 32 (244 and 5,956 wrong cells, a line lost) and pass at
       8 and 16.
   * - R35
     - ``SWAP`` after a table load, then ``BIST_START``. BIST clears both
       valid flags but the swap stays pending, so ``LOAD_START``, ``SWAP``
       and ``START`` are each refused until ``rst_n`` (``STATUS`` 0x4905).
     - medium
     - ``BIST_START`` drops a pending swap, since the march destroys the
       table that it names (interface 3.1, specification 3.2 and 7).
     - bench run ``bist_swap``: BIST with a swap pending, then a load, a
       swap and a pass, all taken. It fails on the earlier RTL.
   * - R36
     - A core reset up to about 80 cycles after a group's last output
       beat. The core's group count is cleared by ``rst_n`` before the ring
       side has copied it through two agreeing snapshots, so ``NEXT_GROUP``
       names the group already output and the resend outputs it twice.
       After a pass of all 256 groups the eight-bit count wraps to 0, as if
       nothing had been output.
     - high
     - The count is nine bits wide (``PROGRESS[24:16]``) and is cleared
       only while both resets are asserted, through a reset synchronizer
       in each domain; either reset alone leaves it (specification 3.3
       and 5). A core reset asserted within the setup time of the count's
       own increment edge can still leave it between two values, a window
       of the flops' setup and hold time that no simulation here places.
     - bench runs ``resend`` (``rst_n`` 1 to 100 cycles after a group's
       last beat, then the resend, every group once) and ``last_group``
       (a loss after group 255, 256 read), both failing on the earlier RTL;
       ``make snapshot-reset``
   * - R37
     - ``ring_rst_n`` between a command request's rise and the core's
       capture edge, about 20 ns. It clears the command, ``PASS`` and table
       word registers while the core samples them, so the core can take
       some bits of the host's values and some cleared, and a ``START``
       can run with a first group and count that the host never wrote.
     - medium
     - The registers that a transfer carries, its send and its request are
       cleared only while both resets are asserted, so a transfer under way
       completes with the written values (interface 4, specification 5).
       A ring reset within the setup time of the edge that samples bit 39
       itself remains a race of the flops' setup and hold time.
     - bench run ``ring_pending``: ``ring_rst_n`` 0 to 120 ns after bit 39
       of a ``START`` write in 2 ns steps, the pass run with the written
       ``PASS`` every time. It fails on the earlier RTL up to 58 ns.
   * - R38
     - Power and every drop figure were averaged from 0 to the end of the
       workload run, which is mostly a table load over the ring with the
       engines off. The engines stream at full rate only from about 489 us
       to 522 us, so 6.85 mW per engine stood below the 7.8 mW that the
       two store SRAMs alone draw at full rate.
     - medium
     - Both sign-off configurations take power over the full-rate window
       (``steady_start_ns`` to ``steady_end_ns``), and the drops, the
       combined drop and the integration notes' currents follow.
     - power and drop of both levels and ``make combined-ir``, run 064:
       83.96 mW per engine and 351.9 mW in all, combined drop at most
       0.983% (VDD_AZ)
   * - R39
     - The flow and the sign-off command read the flow platform's copy of
       the standard-cell Liberty, revision 0.1.3, while the kit carries
       0.1.4, which times the same paths about 3% slower, about 0.2 ns on a
       full period, more than release 1.0's top margin of +0.080 ns.
     - medium
     - The platform copy takes the kit's Liberty files, both sign-off
       configurations name them for each corner, and flat and fill timing
       read them.
     - setup and hold of both levels, ``make flat-timing`` and
       ``make fill-timing``, run 064: engine +0.191 ns, top +0.244 ns,
       flat +0.239 ns; the engine with its fill misses release 1.0's
       +0.175 ns at +0.137 ns, and its utilization rises to 54.4%; run
       065 (rows R40 and R41): engine +0.303 ns, +0.259 ns with its fill,
       top +0.198 ns, flat +0.199 ns; run 068: engine +0.259 ns,
       +0.207 ns with its fill, top +0.311 ns, flat +0.312 ns
   * - R40
     - On 0.1.4 repair and the tree add 13.6% to the engine's cells where
       the outline was sized for 8%. With 10 um core margins on every edge
       the engine stands at 54.4%, over the floorplan check's 54%, and the
       outline is at the die-area goal's maximum.
     - medium
     - The core is built inside the frozen outline, with the south and
       north margins cut to one row, 20,256 um2 more core (specification
       11.1).
     - floorplan check on the final engine, run 065: 53.6%
   * - R41
     - A clock gate's enable from an input port is checked at the gate's
       own clock pin near the root, 1.3 ns ahead of the registers that the
       port budget counts from. The tree builder moves the gate to its
       registers, 313 um from its enable logic, whose nand2_2 then takes
       0.34 ns, and setup repair does not touch the path: the engine keeps
       +0.191 ns, and +0.137 ns with its fill.
     - medium
     - After the tree, such an enable gets an ``sg13g2_buf_4`` beside its
       driver when its gate lies over 100 um away (specification 11.1).
     - engine setup and ``make fill-timing``, run 065: +0.303 ns, and
       +0.259 ns with its fill
   * - R42
     - The strict antenna deck counts a driver only once the metal reaches
       it. A route that reaches an SRAM input on Metal3 and its driver only
       through a higher metal charges the SRAM's own input gates alone:
       250.4 at a table SRAM (run 064), 236.2 at an engine store SRAM (run
       065). The sign-off command's check counts the driver and passes.
     - medium
     - A diode beside every SRAM input that a cell drives, at both levels
       (the table SRAMs from run 065 on, the store SRAMs from commit
       8d4e1cc).
     - ``make antenna-strict-top``: table SRAMs clean in run 065; the
       deck on the engine of 8d4e1cc alone passes (run 066), and on the
       whole top of run 068 no gate shape is over 200

Plans after release 1.0
=======================

The plans for the release bars and for a release with decap and fill were
reviewed before the work, against the sign-off command's rules, the kit's
fill and density rules and the figures of runs 011, 045 and 050. The
findings are given in the following table.

.. list-table:: Findings on the plans after release 1.0
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The engine alone has no TopMetal2, so it misses TopMetal2's global
       minimum (TM2.c, 25%). The top's straps run over the engines on
       TopMetal2 with 5 um gaps, so TopMetal2 fill in the engine would short
       or crowd them.
     - high
     - No TopMetal2 fill in the engine. The top's density run reads the
       engines' shapes and must pass, and the engine's own run may miss
       TM2.c alone.
     - density runs of both levels on the layouts of run 053
   * - P2
     - No fill stage after the last ECO round can raise Activ: every row is
       closed with plain fillers, and no device layer may cover a cell. The
       open areas of the engine hold about 74,000 um2 of Activ fill against
       about 61,500 um2 needed.
     - high
     - Decap cells take the rows' gaps before detailed routing, and the
       tiled fill covers what remains.
     - Activ figures of run 052 and of the density runs on the layouts of
       run 053; decap capacitance per rail (``make decap-capacitance``)
   * - P3
     - The engine bench's bank access check is bound into the SRAM model and
       reads the bench's reset, and a design bench may not reach inside the
       design. Without the check the engine's own bench catches at most 25
       of 30 at a release.
     - high
     - The bench's standing was tried with ``--only design,bench`` on a
       throwaway configuration first. The command refused the bind, and the
       engine's bench without it caught 24 of 30, as the top's does, so the
       configuration was kept.
     - run 051
   * - P4
     - With density in every whole run, the top's run would take about
       5,800 s, and each ``--release`` would run it again.
     - medium
     - Density runs in configurations of their own on the release layouts,
       beside the extra DRC rules (``make density``).
     - runs 045 and 051
   * - P5
     - Moving the engine's design bench moves its power, and with it the
       top's power, the VDD_AZ current and the combined drop, while
       ``--record`` rewrites the figures that the record check compares
       against.
     - medium
     - Compare these figures with run 050 before any recorded run, and hold
       the top to the engine's power in place if the new figure is lower.
     - did not arise, since the engine's design bench was not changed (run
       051)
   * - P6
     - With the decap cells locked in the rows, the engine's first ECO round
       stopped with DPL-0036: a port buffer at the engine's pins found no
       free site (run 052).
     - medium
     - The ECO takes out every decap cell within 15 um and 8 um of a new or
       resized cell before it places them, and plain fillers close the gaps.
     - engine and top ECO rounds of runs 052 and 053
   * - P7
     - On the top, the plain fillers after the route overlapped the decap
       cells (DPL-0033, 198,569 overlaps), since the placer kept its view of
       the rows from the first filler placement. The engine passed only
       because its antenna rounds legalized the rows in between (run 052).
     - medium
     - The rows are legalized once the decap cells are in.
     - placement check of the route stage and the sign-off command's
       placement check, run 053
   * - P8
     - OpenRCX reads no fill objects, so neither the sign-off command nor
       the flow sees the fill's load. Taken as grounded, the project's fill
       at the kit's spacings took the engine's worst path from +0.175 to
       -0.096 ns (run 052).
     - high
     - The ECO repairs to a setup margin of 0.3 ns, and the fill keeps clear
       of clock nets and of every net whose driver has under 0.85 ns of
       setup slack. ``make fill-timing`` times both levels with the fill as
       a grounded net.
     - ``make fill-timing`` and its bad input, run 053
   * - P9
     - A guard that took only the worst path to each endpoint missed a
       reset fanout tree into a clock gate's enable, which lost 0.65 ns to
       the fill (run 052).
     - medium
     - The guard takes every net whose driver has less slack than the
       limit.
     - ``make fill-timing``, runs 052 and 053
   * - P10
     - A first version of the fill script took the SRAMs' outlines from the
       wrong instance box and put metal fill inside both store SRAMs of the
       engine (about 34,000 um2 on Metal5).
     - high
     - The outlines come from each SRAM instance's own box.
     - DRC of the engine of run 050 with the corrected fill, 0 markers (run
       052), and of both levels in run 053
   * - P11
     - Drive-1 cells on long nets lose far more to the fill than a slack
       margin holds. With the fill grounded, engine 3's ``cell_valid``
       register (``sg13g2_sdfrbpq_1``, 0.18 pF) and its clamp
       (``sg13g2_and2_1``, 0.23 pF) lost 0.45 ns between them, and flat
       setup missed by 0.016 ns (run 053).
     - high
     - Each ECO round sizes every drive-1 cell on a net over 80 fF to drive
       2 and every small buffer on a path under 0.5 ns to ``sg13g2_buf_4``,
       and repairs to a setup margin of 0.4 ns.
     - ``make fill-timing``, runs 054 and 055
   * - P12
     - With every unchanged cell held in place, a flop sized up in the ECO
       found no gap wide enough, and the engine's first round stopped with
       DPL-0036 (run 054).
     - medium
     - Cells within 15 um and 8 um of a new or resized cell may move.
     - ECO rounds of runs 054 and 055
   * - P13
     - The ECO's slew rule sized only small buffers, so the top's
       ``engine_rst_n`` kept 0.51 pF and a 2.60 ns slew behind a
       ``sg13g2_nand2b_2`` through three rounds (run 054).
     - medium
     - Any other driver over its slew limit gets a ``sg13g2_buf_8`` beside
       it.
     - a fifth top round on the layout of run 054; the sign-off command's
       slew check, run 055
   * - P14
     - A buffer that an ECO round put beside a driver broke fast hold at a
       table SRAM's ``A_BIST_ADDR[6]`` by 0.038 ns once the net was
       extracted, and the same round buffered one net twice, once for each
       electrical rule (run 054).
     - medium
     - The last round at each level acts only on violations, without the
       sizing, the engine gets a third round, and the slew rule skips a
       driver that the capacitance rule has buffered.
     - the sign-off command's hold check, run 055
   * - P15
     - Metal2 and Metal3 fill boxes of 4.0 um at a 5 um pitch, each kept
       0.5 um from the next piece, tiled the pitch exactly, so pieces in two
       diagonal cells touched at a corner. The engine failed M2Fil.a1 and
       M2Fil.b at 8 points in the kit's extra rules (run 055).
     - high
     - Boxes of 3.9 um, so that a box and its spacing stay under the pitch.
     - extra DRC rules on the engine of run 056
   * - P16
     - The ECO's sizing for the fill added 2,348 um2 to the engine, which
       stands at its outline goal, and took its utilization from 53.96% to
       54.10%, over the floorplan check's 54% (run 055).
     - high
     - The engine sizes with its own settings: drive-1 cells on nets over
       100 fF go to drive 2 (``sg13g2_buf_1`` to ``sg13g2_buf_2``), and a
       small buffer on a path under 0.5 ns goes to ``sg13g2_buf_4`` only
       where its net holds over 100 fF. The engine comes to 53.99% and
       keeps +0.247 ns with its fill (run 058, trial B); the clean run 060
       repeats it and signs the engine off. Trials with ``sg13g2_buf_2``
       alone (54.01%, run 056; +0.168 ns with the fill, run 057) and with a
       slack rule (two nets over their limits with the fill, run 058, trial
       A) came before.
     - floorplan check and ``make fill-timing``, runs 055 to 058; engine
       sign-off, run 060
   * - P17
     - The fill-timing check read the flat sessions' slack but not their
       slew and capacitance counts, and passed a trial engine whose port
       buffer on ``bist_enable`` and one store SRAM data pin ended over
       their limits with the fill (run 058, trial A).
     - medium
     - ``make fill-timing`` fails on any slew or capacitance miss in a flat
       session, with or without the fill.
     - the check on the results of trial A (fails, 32 misses) and of trial
       B (passes), run 058
   * - P18
     - The last ECO round at each level judges slew and capacitance without
       the fill's 15% allowance, so a net that an earlier round's route
       takes near its limit is not seen. In trial A an SRAM data pin driven
       by a hold delay cell reached a slew of 0.63 ns against 0.60 ns with
       the fill (run 058).
     - low
     - Not changed. ``make fill-timing`` now fails on such a miss (P17).
     - ``make fill-timing``, run 058
   * - P19
     - The top's second ECO round stopped in the incremental global route
       with GRT-0232 (routing congestion too high) after it had unrouted
       666 nets, and the whole build stopped with it (run 059).
     - high
     - The incremental route ends with congestion allowed, and the
       detailed router resolves the gcells over capacity; the sign-off
       command's DRC and routing checks judge the result.
     - the top's rounds rerun by hand on the build of run 059, 0 detailed
       route violations; the clean run 060 routed every round, but its
       rounds did not converge (P20)
   * - P20
     - The top's ECO rounds send some nets that they route again on long
       detours in the incremental global route. In run 060 the first round
       left 37 signal nets with guides over 200 um beyond their pins,
       against 4 before it; a net whose pins span 127 x 64 um ran to
       1,000 um west along the channel, and went from 50 fF to 535 fF.
       Setup fell from -0.323 ns to -2.368 ns at RC max and the slew misses
       rose from 0 to 42; the second round left -0.755 ns and 92 misses,
       the third -4.093 ns and 118, with 133 such nets.
       The route reports two gcells over capacity (Metal3 and Metal4,
       vertical) and 2.8% usage. The platform's layer adjustments, set in
       the session before the incremental route, left the result the same,
       detour for detour.
     - high
     - The top's rounds end with a full global route after the incremental
       one (``ECO_GLOBAL_ROUTE=full``). On run 060's first round it left 4
       such nets and no gcell over capacity, and setup +0.120 ns with 2
       slew misses (run 061). In the clean run 062 the four rounds went
       to +0.120, +0.345, +0.283 and +0.466 ns with no slew miss after the
       first.
     - ``scripts/route_detours.tcl`` on the databases of runs 060 and 061;
       the first round rerun, run 061; the clean run 062, whose four top
       rounds converged (+0.466 ns, 4 such nets)
   * - P21
     - With a full global route in every top round, the detailed router
       also routes again nets that no round touched where they pass its
       repair windows. In run 062 the fourth round, the last, put diodes on
       the one net over the antenna ratio and left another, an isolation
       enable net whose cells had not moved, at 221.8 on Metal4 against
       200, so the top's antenna check fails.
     - high
     - A fifth top round of the same kind, which does nothing after a
       clean fourth one. On run 060's database, whose rounds run 062
       repeats figure for figure, it left no antenna net and setup
       +0.466 ns (run 062).
     - the fifth round on run 060's database, run 062; the build of run
       063
