..
   ===========================================================================
   specification.rst : AZP azimuth processor specification
   ===========================================================================

#####################################
AZP Azimuth Processor: Specification
#####################################

AZP is the azimuth processor of a radar quicklook chip in IHP SG13G2. It takes
range-compressed, corner-turned azimuth lines on a 48-bit valid/ready link,
focuses each range bin with a two-stage step transform and returns detected
intensity on a 64-bit valid/ready link. The core clock ``clk`` runs at
140 MHz. Four identical engines (``azp_engine``, instances ``u_engine0`` to
``u_engine3``) sit on the switched supply VDD_AZ and do the processing. The
always-on top (``azp_top``) on VDD_AO holds the link interfaces, two chirp
parameter tables, memory BIST, the configuration ring and the power
sequencer.

Ports and ring registers are listed in the interface description (AZP
Azimuth Processor: Interface). This document gives the function, the
arithmetic, the sequences and the derived sizes. The bit-exact reference
model in ``model/`` implements sections 2 to 6 and is the arbiter of every
expected output.

1. Data Flow
============

1.1 Link and Range Groups
-------------------------

Each input beat carries two complex samples. Sample 0 is ``in_data[23:0]``
and sample 1 is ``in_data[47:24]``. In each sample the low 12 bits are I and
the high 12 bits are Q, both two's complement. Beats rotate over the four
range bins of a range group, so beat ``4m+k`` of a group goes to engine ``k``.
A range group is 272 beats, and each engine receives one azimuth line of 136
samples per group. Sample ``2m`` of engine ``k``'s line is sample 0 of beat
``4m+k``.

The link carries no framing. The first beat accepted after a start command
is beat 0 of the first group of the pass, and alignment is kept by counting
beats from there.

1.2 Rates
---------

At full rate an engine receives one beat every four cycles, so one line of
136 samples takes 272 cycles, or 68 cycles per range bin. The engine
pipeline is listed below with its rate at full load.

========================= ==================================================== =========================
Unit                      Function                                             Rate
========================= ==================================================== =========================
input stage               beat register, unpack to two samples                 1 beat per 4 cycles
deramp                    oscillator 1 and complex multiply                        0.5 sample per cycle
overlap buffer            ``2 x FFT_LENGTH`` words of 32 bits, circular            write 0.5, read 1 per cycle
FFT 1                     radix-2^2 single-path delay feedback, ``N`` points       256 of 272 cycles
store                     two 256x32 SRAMs, ping-pong by line                      1 write and 1 read per cycle
bin reader                address ``{s, (b + walk(s)) mod N}``                     1 read per cycle
correction                oscillator 2 and complex multiply                        1 per cycle
FFT 2                     the same FFT module, ``S`` points                        1 per cycle
detect                    ``I^2 + Q^2``, shift, round, saturate                   1 per cycle
reorder                   bit-reversed to output order, central half kept          1 in, 0.5 out per cycle
========================= ==================================================== =========================

Here ``N`` is the parameter ``FFT_LENGTH`` and ``S = 256 / N`` is the
subarray count, so a store bank is always 256 words. The hop between
subarrays is ``N / 2`` samples and a line needs ``(S + 1) x N / 2 = 128 + N / 2``
samples. The accepted lengths and their treatment of the 136 input samples
are given in the following table.

============ ========= ===== ============== ===========================================
``N``        ``S``     Hop   Samples used   Treatment of the line
============ ========= ===== ============== ===========================================
8            32        4     132            samples 132 to 135 are discarded
16           16        8     136            all samples used (the planned length)
32           8         16    144            samples 136 to 143 are zero after deramp
============ ========= ===== ============== ===========================================

1.3 Output
----------

Each range group produces 128 output beats. Lane ``k`` of a beat
(``out_data[16k+15:16k]``) is the intensity of engine ``k``, and beat ``j``
is azimuth cell ``j``, at frequency ``(j - 64) / 128`` of the sample rate.
``out_first`` is high with beat 0 of every group. A receiver discards an
unfinished group when it sees ``out_first``, which is how a group cut short
by a power loss or a core reset is recognised.

2. Engine Arithmetic
====================

All values are two's complement unless stated. ``sat16(v)`` limits ``v`` to
-32768..32767, ``sat15(v)`` to -32767..32767 and ``>>>`` is an arithmetic
right shift (floor). Rounding constants are added before the shift, so every
rounding is half up.

The limits ``sat16`` and ``sat15`` never act for any input at the ports. A
deramped sample has a magnitude of at most 23,171, each butterfly halves a
sum, and the twiddles, the ``-j`` and the correction have a magnitude of at
most one, so no later value reaches 2^15. The engine therefore carries these
values in 16 bits without limiting, and the model checks the bound. Only the
detect saturates.

2.1 Parameter Word
------------------

Every range group has one 64-bit parameter word, held in the parameter table
at the group's number. Its fields are listed in the following table.

=========== ============== ======= ================================== =============================
Bits        Field          Width   Unit                               Use
=========== ============== ======= ================================== =============================
63:40       deramp_rate    24      2^-30 turn per sample^2            oscillator 1 frequency step
39:24       deramp_freq    16      2^-16 turn per sample              oscillator 1 start frequency
23:10       corr_rate      14      2^-14 turn per subarray^2          oscillator 2 frequency step
9:0         walk_rate      10      2^-8 bin per subarray              bin walk
=========== ============== ======= ================================== =============================

All four fields are signed. The engine latches the whole word with the first
beat of its line. The deramp fields are used from there. The correction and
walk fields are copied, at the line's first store write, into a register that
belongs to the bank being written, and stage 2 reads them with that bank.
Stage 2 of line ``n`` runs while lines ``n+1`` and ``n+2`` are deramped, so
this copy keeps every line focused with its own word.

2.2 Oscillator
--------------

Both oscillators are phase-accumulator oscillators of the kind given in the
down-converter notes of the reference documents (Digital and Mixed Signal RF,
"How do I implement a digital down converter", section DDC Implementation).
Each has a 48-bit frequency accumulator ``F`` feeding a 48-bit phase
accumulator ``P``, both modulo 2^48 and both single-cycle loops.

The phase-to-amplitude conversion takes the 17 bits ``theta = P[47:31]``.
It uses a 256-entry quarter-wave sine table

``T[i] = round(32767 x sin(2 pi (i + 0.5) / 1024))``, i = 0..255,

rounded half away from zero. With ``q = theta[16:15]``, ``i = theta[14:7]``
and ``d = theta[6:0] - 64`` (-64..63), the first-order corrected values are

| ``sn = sat15(T[i]       + ((T[255 - i] x d x 1608 + 2^24) >>> 25))``
| ``cs = sat15(T[255 - i] - ((T[i]       x d x 1608 + 2^24) >>> 25))``

where 1608 / 2^25 stands for 2 pi / 2^17. The quadrant then gives cosine and
sine as follows.

===== ============ ============
q     cosine       sine
===== ============ ============
0     ``cs``       ``sn``
1     ``-sn``      ``cs``
2     ``-cs``      ``-sn``
3     ``sn``       ``-cs``
===== ============ ============

Seventeen phase bits are resolved. The model measures the spurious-free
dynamic range over frequency words that include the worst cases of phase
truncation and of table rounding, and section 14.1 gives the figures. A word
of 2^32 with no chirp, which would reach -86 dBc with 15 resolved bits, has no
truncation error with 17.

2.3 Deramp
----------

At the start of every line oscillator 1 is loaded with
``F = sext(deramp_freq) << 32`` and ``P = 0``. For sample ``n`` of the line
(0..135) the phase is ``P(n)``, and after each sample
``P(n+1) = P(n) + F(n)`` and ``F(n+1) = F(n) + (sext(deramp_rate) << 18)``.
With input sample ``I + jQ`` (12 bits) and oscillator output
``(cos, sin)`` at ``P(n)`` the deramped sample is

| ``dI = sat16((I x cos + Q x sin + 2^11) >>> 12)``
| ``dQ = sat16((Q x cos - I x sin + 2^11) >>> 12)``

which is the product with ``exp(-j theta)`` scaled by 8. For ``N = 32`` the
eight samples after the line are zero.

2.4 FFT
-------

Both FFTs are one module, a radix-2^2 single-path delay feedback FFT of
``M`` points (``M`` = ``N`` for FFT 1, ``S`` for FFT 2). Its exact arithmetic is
defined on a frame ``x[0..M-1]`` in input order by the recursion ``R(x, M)``:

1. If ``M = 1`` the frame is returned unchanged. If ``M = 2`` it returns
   ``h(x0 + x1), h(x0 - x1)``.
2. Otherwise, with ``L = M / 2`` and ``Q = M / 4``, the first butterfly gives
   ``B[n] = h(x[n] + x[n+L])`` and ``B[n+L] = h(x[n] - x[n+L])`` for ``n < L``.
3. The second butterfly works on each half ``k1`` (0, 1) with
   ``a = B[k1 L + n3]`` and ``b = B[k1 L + Q + n3]`` for ``n3 < Q``. In the
   second half ``b`` is first multiplied by ``-j``, which maps ``(re, im)`` to
   ``(im, sat16(-re))``. It gives ``H[k1 L + n3] = h(a + b)`` and
   ``H[k1 L + Q + n3] = h(a - b)``.
4. If ``Q > 1``, every element ``H[k1 L + k2 Q + n3]`` is multiplied by the
   twiddle ``W(m)`` with ``m = n3 x (k1 + 2 k2)``.
5. Each of the four blocks of ``Q`` elements is transformed by ``R(., Q)`` in
   place.

Here ``h(v) = sat16((v + 1) >>> 1)`` per component, so each butterfly stage
scales by one half and a full frame by ``1 / M``. The twiddle ``W(m)`` has
``wr = round(32767 x cos(2 pi m / M))`` and ``wi = round(-32767 x sin(2 pi m / M))``,
rounded half away from zero, and the product of ``a + jb`` with it is

| ``re = sat16((a x wr - b x wi + 2^14) >>> 15)``
| ``im = sat16((a x wi + b x wr + 2^14) >>> 15)``

The result at position ``p`` is frequency bin ``k = bitrev(p)`` over
``log2(M)`` bits, with ``X[k] = sum x[n] exp(-j 2 pi n k / M) / M``. The
hardware streams one frame per ``M`` cycles, frames back to back, with
output position ``p`` leaving ``M`` cycles plus a fixed latency after input
``p``.

2.5 Store and Bank Handover
---------------------------

FFT 1 transforms subarray ``s`` (samples ``s N/2`` to ``s N/2 + N - 1``) and
writes bin ``k`` to address ``s N + k`` of the bank of the line. The word holds
I in bits 15:0 and Q in bits 31:16. Line ``n`` uses bank ``n mod 2``. Stage 2
reads line ``n`` while stage 1 writes line ``n+1`` into the other bank.

A bank is released by stage 2 when its last read has been issued. Stage 1
starts writing a line only into a released bank, and otherwise waits, which
fills the overlap buffer and lowers ``beat_ready``. To keep the rate at
``N = 32``, stage 1 may claim a bank while stage 2 still drains it, when the
last read falls within FFT 1's latency and the reorder already has room for
every frame left in the line. The first write then still lands after the
last read. Stage 2 starts a line only
when all ``S x N`` words of it have been written. At full rate stage 2 of line
``n`` ends about 515 cycles after the first write of line ``n``, and the first
write of line ``n+2`` into the same bank comes 544 cycles after it, so the
handover has about 29 cycles of margin.

2.6 Stage 2
-----------

Stage 2 processes the coarse bins of a line in the order
``b = N/2, N/2 + 1, ..., N - 1, 0, 1, ..., N/2 - 1``. For each bin it reads one
frame of ``S`` words, ``s = 0..S-1``, at address ``s N + ((b + walk(s)) mod N)``
with

``walk(s) = (128 + walk_rate x s) >>> 8``.

Oscillator 2 is loaded at the start of every bin with ``F = 0`` and ``P = 0``
and steps once per subarray, ``P(s+1) = P(s) + F(s)`` and
``F(s+1) = F(s) + (sext(corr_rate) << 34)``. The phase used for subarray ``s``
is

``phi(s) = P(s) - walk(s) x (N - 1) x 2^(47 - log2 N)``, modulo 2^48.

The second term removes the phase step that reading bin ``b + w`` instead of
bin ``b`` adds, because FFT 1 refers the phase to each subarray's first sample
(``w (N - 1) / (2 N)`` of a turn per bin). Without it a target that walks by
one bin in mid-line would split into two halves that nearly cancel. The word
``x = I + jQ`` read for ``s`` is corrected with ``(cos, sin)`` at ``phi(s)`` as

| ``cI = sat16((I x cos + Q x sin + 2^14) >>> 15)``
| ``cQ = sat16((Q x cos - I x sin + 2^14) >>> 15)``

and FFT 2 transforms the ``S`` corrected words.

2.7 Detect and Output Order
---------------------------

Each FFT 2 output ``(I, Q)`` gives ``p = I^2 + Q^2`` (31 bits, unsigned) and the
intensity ``min(65535, (p + r) >> detect_shift)`` with
``r = 2^(detect_shift - 1)``, or ``r = 0`` for a shift of 0.

FFT 2 of coarse bin ``b`` spans two coarse bins, because subarrays hop by
half their length. Only the ``S / 2`` fine outputs nearest the centre of the
bin are kept. Fine offset ``o`` (-S/4..S/4-1) of bin ``b`` is FFT 2 bin
``o mod S`` for even ``b`` and ``o + S/2`` for odd ``b``, and it is azimuth cell
frequency ``(b S/2 + o) / 128`` of the sample rate. The engine emits the
128 cells of a line in ascending frequency from -fs/2:

* bin ``N/2`` offsets 0 to S/4-1 (cells 0 to S/4-1),
* bins ``N/2 + 1`` to ``N - 1`` and then 0 to ``N/2 - 1``, offsets -S/4 to S/4-1 each,
* bin ``N/2`` offsets -S/4 to -1 (the last S/4 cells).

The reorder therefore holds the lower quarter of bin ``N/2`` until the end of
the line. For ``N = 16`` each bin gives 8 cells and the first and last four
come from bin 8.

Stage 2 issues whole FFT 2 frames only, when the reorder is sure to have room
for the frame's cells on arrival. Because the FFT 2 latency exceeds ``S / 2``
cycles, two frame buffers would not keep the rate, so the reorder is a ring
of regions of ``S / 2`` cells (4, 5 and 10 regions for ``N`` = 8, 16 and 32)
with two holds of ``S / 4`` cells, one for each line parity.

3. Top Units
============

3.1 Distributor
---------------

The distributor registers ``in_data`` and ``in_valid`` at the pins and feeds a
two-entry skid buffer, so ``in_ready`` comes from a register. It counts beats
and groups and hands beat ``4m+k`` to engine ``k``, with ``beat_first`` on beats
0 to 3 of each group. ``in_ready`` is high only while a pass is running, its
last group has not been fully accepted, the power state is ``RUN`` and the
skid buffer has room. A beat that engine ``k`` cannot take stalls the link.

The engines latch ``param_word`` with their first beat. The distributor loads
the word of group ``g`` into the broadcast register before it presents beat 0
of ``g`` and keeps it until engine 3 has taken beat 3 of ``g``.

3.2 Parameter Table
-------------------

Two 256x64 SRAMs hold one word per range group. One is in use (``in_use``) and
is read by the read-ahead, and the other can be loaded from the ring. Each
table has a valid flag.

* ``LOAD_START`` clears the other table's valid flag and sets its load address
  to 0. Each write of ``TABLE_HIGH`` then stores ``{TABLE_HIGH, TABLE_LOW}`` at
  the load address and increments it. The flag is set when word 255 is
  stored. A load is aborted by ``rst_n`` and by ``ring_rst_n``, and the flag
  then stays clear. BIST is refused during a load, so the march never
  overwrites a table that a load later marks valid.
* ``SWAP`` sets a pending swap. It is applied at the next start command, before
  the read that fetches the pass's first group, so no group of a pass uses the
  other table's word. A pending swap does not block a BIST start, because
  the march destroys the table that the swap names.
* ``rst_n`` and memory BIST clear both valid flags and a pending swap. Table
  contents survive both resets.

The read-ahead fetches the word of the next group while the current one is
being distributed, so the broadcast register is loaded without a stall at
the group boundary.

3.3 Pass Control
----------------

A start command carries ``first_group`` and ``group_count`` (1 to 256) from
the ``PASS`` register. It is accepted only in power state ``RUN`` with no pass
running, no load into the table that would be in use, and a valid table after
any pending swap, and only if ``first_group + group_count <= 256``. The pass
processes groups ``first_group`` to ``first_group + group_count - 1``.

``NEXT_GROUP`` in ``PROGRESS`` is the number of the next group to be output.
An accepted start command loads it with ``first_group``, and it counts up each
time the last output beat of a group is taken at ``out_ready``, so after a
pass that ended with group 255 it reads 256. It is 0 after power-on until the
first accepted start command. The core keeps the count through ``rst_n`` alone
and through ``ring_rst_n`` alone, and clears it only while both resets are
asserted together.

The ring side copies the count from the status snapshots only when two
successive snapshots agree, because a core reset at a capture edge can clear
some snapshot bits as they are sampled. The copy therefore lags the count by
up to about 2 us, and after ``rst_n`` it reaches the kept count within about 2
us of the reset's release. ``ring_rst_n`` clears the copy, which then follows
the count again. After a power-down, a loss of power good or a core reset, the
upstream resends from ``NEXT_GROUP`` by a start command with that first group,
so every group is output once, with its own word.

The pass ends when its last group has been output, or at once after a loss of
power good. A power-down in mid-pass closes the pass at the next group
boundary: the state stays ``RUN`` until the group in progress has been
accepted, no beat of the next group is accepted, and the sequencer enters
``DRAIN``. ``PASS`` stays set in ``DRAIN`` until the groups already accepted
have been output.

3.4 Merge
---------

The merge holds a 16-entry buffer per lane and emits an output beat when all
four lanes hold a cell. ``out_valid``, ``out_first`` and ``out_data`` come
from registers, behind a two-entry output skid, so ``out_ready`` reaches only
the output register's controls and not the lanes. ``cell_ready`` to an engine is low when its lane buffer is
full, which stalls that engine's stage 2 at a frame boundary and in turn the
link. A loss of power good clears the lanes.

4. Power Sequence
=================

4.1 States
----------

The sequencer has the states below. Reset (``rst_n``) enters ``OFF``.

=========== ============ ======= ======== ========= ==================================================
State       Switch       Clamps  Clocks   Engine    Leaves when
                                          reset
=========== ============ ======= ======== ========= ==================================================
OFF         low          on      stopped  asserted  ``POWER_UP`` (to WAIT_LOW)
WAIT_LOW    low          on      stopped  asserted  synchronized power good seen low (to RAMP)
RAMP        high         on      stopped  asserted  power good high for 64 cycles (to RESET)
RESET       high         on      running  asserted  16 cycles (to RELEASE)
RELEASE     high         on      running  released  4 cycles (to RUN)
RUN         high         off     running  released  ``POWER_DOWN`` (to DRAIN), loss (to OFF)
DRAIN       high         off     running  released  engines and merge empty (to ISOLATE), loss (to OFF)
ISOLATE     high         on      running  released  1 cycle, then clocks stopped (to SHUTDOWN)
SHUTDOWN    high         on      stopped  asserted  1 cycle (to OFF, switch dropped)
=========== ============ ======= ======== ========= ==================================================

The sequencer waits for a low power good before it raises the switch, also
after ``rst_n``. The board holds power good high while the rail is still
charged, and the switch raised again would hold it up, so waiting after the
raise could hang. A ``POWER_UP`` that arrives while power good is still high
waits in ``WAIT_LOW``.

4.2 Loss of Power Good
----------------------

``az_power_good`` is asynchronous. A two-flop synchronizer feeds the
sequencer. A loss flag is also set asynchronously whenever power good is low
while the state expects power (``RUN`` and ``DRAIN``), and it drives the
clamps at once, ORed with the isolation register. The path from the pin to the
clamps is bounded by a maximum delay. On a loss the sequencer stops the pass,
clears the beat count, the merge lanes and the read-ahead, sets
``POWER_LOSS`` in the status, drops the switch and enters ``OFF``. The group
in flight is lost. A low power good in ``RESET`` or ``RELEASE`` also enters
``OFF`` with ``POWER_LOSS`` set, and one in ``RAMP`` restarts the 64-cycle count.
The loss flag is set by ``rst_n`` and cleared on entry to ``RESET``.

4.3 Scan
--------

While ``scan_mode`` is high the clamps are open, the engine clock gates pass
the clock, every reset is held inactive, ``az_switch_en`` is forced high so
that the engines keep their supply, and the asynchronous set of the loss flag
is blocked.

5. Resets
=========

Each reset acts alone. ``rst_n`` and ``ring_rst_n`` asserted together, as at
power-on, also clear the ``NEXT_GROUP`` count and the registers that a ring
transfer carries (the command register, ``PASS``, ``TABLE_LOW`` and
``TABLE_HIGH``), with the request that sends them to the core.

* ``rst_n`` clears the core domain: the sequencer enters ``OFF`` (switch
  dropped, engines clamped and in reset), both table valid flags and any load
  are cleared, the pass ends and the merge is emptied. Every other core field
  of ``STATUS`` and ``BIST``, and the words count, return to 0. ``OVERRUN``, a
  ring-side ``REFUSED``, the ring registers and the ``NEXT_GROUP`` count stay
  (section 3.3). Beats accepted before the reset are lost. ``in_ready`` stays
  low until a start command after a new power-up. A ring command or table
  word that reaches the core while ``rst_n`` is asserted, or within five
  ``clk`` cycles after its release, is discarded and sets ``REFUSED``.
* ``ring_rst_n`` clears the frame receiver, ``ring_out``, ``OVERRUN``, the
  ring-side ``REFUSED``, the ring side of the status crossing and the
  ``NEXT_GROUP`` copy. It leaves the registers that a ring transfer carries
  and the request, so a write whose bit 39 was sampled before ``ring_rst_n``
  fell is still sent to the core and carried out with the written values. The
  core keeps its state, except that a table load in progress is aborted.
* The engine reset comes from the sequencer only.

Table contents survive both resets. No port accepts a transfer while the
logic behind it is in reset or powered off: ``in_ready`` is low in reset and
in every power state but ``RUN``, and ring frames are ignored during
``ring_rst_n``.

6. Configuration Ring
=====================

6.1 Frames
----------

The ring runs on ``ring_clk`` (25 MHz), asynchronous to ``clk``. A frame is
framed by ``ring_sel`` high and sampled on rising edges of ``ring_clk``. Bit 0
is the direction (1 write, 0 read), bits 1 to 7 the register address, MSB
first, and bits 8 to 39 the write data, MSB first. A write takes effect with
bit 39. A frame cut short by a low ``ring_sel`` is discarded, and bits after
bit 39 are ignored until ``ring_sel`` falls.

In a read frame the register is captured at the edge that samples bit 7, and
data bit ``31 - (e - 8)`` is on ``ring_out`` at the rising edge that samples
bit ``e`` (8 to 39). ``ring_out`` is low outside read data, except at the
first rising edge that samples ``ring_sel`` low after a read frame cut in its
data bits, where the next data bit may still be on it.

6.2 Crossing
------------

Commands and table words cross to ``clk`` by a four-phase request and
acknowledge handshake with synchronizers on both sides. A request carries
the command, the ``PASS`` fields and the 64-bit table word. A write reaches
the core one ``ring_clk`` cycle and two to three ``clk`` cycles after the
``ring_clk`` edge that samples its bit 39, and a command acts two ``clk``
cycles later (about 69 to 76 ns in all at the rated clocks). The status
crosses the other way by a second handshake that repeats continuously, so a
status read is at most about 2 us old. A write to ``COMMAND``, ``PASS``,
``TABLE_LOW`` or ``TABLE_HIGH`` while the previous transfer is still pending
is dropped and sets ``OVERRUN``.

7. Memory BIST
==============

The BIST controller in the top runs a March C- on all ten SRAMs in parallel
through their BIST ports, at 140 MHz, once with a solid background and once
with a checkerboard (0x5555... at even addresses):
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
Each engine holds a collar for its two store SRAMs that drives their BIST
pins from a narrow bus and compares locally. ``A_MEN`` and ``A_BIST_MEN`` are
low for one cycle on each side of every ``A_BIST_EN`` change, as the SRAM
datasheet requires.

A BIST start is accepted only with no pass running, no load in progress and
the power state ``OFF`` or ``RUN``. A pending swap does not block it. The
parameter tables are always tested. An engine is reported tested only if the
power state was ``RUN`` when BIST started and stayed ``RUN`` to its end, and a
pass bit means tested with no mismatch. Engines that are off report not
tested. The march destroys both tables, so BIST clears their valid flags and a
pending swap. After BIST with the engines on, the sequencer holds the engine
reset for 16 cycles before traffic can resume. SRAM numbering: engine ``k``
banks 0 and 1 are SRAMs ``2k`` and ``2k+1``, parameter tables 0 and 1 are
SRAMs 8 and 9.

8. Clocks and Timing Budgets
============================

8.1 Clocks
----------

The clocks are listed in the following table. The figures are the
specification's limits at the slow corner (1.08 V, 125 C) with 5% on-chip
variation on cells and nets, and hold is also met at the fast corner.

=============== ========= =========================== ============================
Clock           Period    Modes                       Uncertainty
=============== ========= =========================== ============================
``clk``         7.142 ns  func, engines_off, mbist    0.2 ns setup, 0.05 ns hold
``clk``         40 ns     scan_shift                  0.2 ns setup, 0.05 ns hold
``ring_clk``    40 ns     all                         0.2 ns setup, 0.05 ns hold
=============== ========= =========================== ============================

``ring_clk`` is asynchronous to ``clk``. The engines' clocks are ``clk``
through one clock gate per engine in the top, so an engine is timed as part
of the ``clk`` domain.

8.2 Port Budgets
----------------

Port delays count from the mean clock arrival at the registers. The budgets
are given in the following table. Every external input is driven by an
``sg13g2_buf_4``.

=========================================== ============ ========= ===========
Ports                                       Edge         Delay     Load
=========================================== ============ ========= ===========
``in_data``, ``in_valid``, ``in_ready``     west         2.9 ns    10 fF
``out_data``, ``out_valid``, ``out_first``,  east         3.6 ns    25 fF
``out_ready``, ``az_switch_en``
``ring_sel``, ``ring_in``, ``ring_out``     north        18 ns     10 fF
``scan_in``, ``scan_out`` (scan shift)      west         10 ns     10 fF
=========================================== ============ ========= ===========

Each link port has a register beside its pin. ``az_power_good``, ``rst_n``
and ``ring_rst_n`` are asynchronous and are bounded by a maximum delay of one
core period, as is every crossing between ``ring_clk`` and ``clk``. These are
the only exceptions besides the case analysis of the modes.

8.3 Hard Paths
--------------

The paths that set the pipeline are listed below with their treatment.

======================== =========================================================================
Path                     Treatment
======================== =========================================================================
SRAM read                clock to data 5.1 to 5.4 ns (slow): address and controls from registers
                         at the macro, data into registers at the macro, bank select after them
oscillator accumulators  48-bit single-cycle adds with a fast adder
engine boundary          every engine port registered inside the engine; the engine side gets
                         40% of the period and the top side 60%
isolation enable         one register and the loss flag to every clamp at four engines, timed as
                         an ordinary path within one cycle
link ports               pin registers beside the west and east edges
======================== =========================================================================

9. Test
=======

Every flop is a scan flop. There are 20 chains: four in each engine, three in
the top's ``clk`` domain and one in the ``ring_clk`` domain, each within 10% of
the mean length of the chains of its level and clock domain. The ring domain
holds only about 200 flops, against about 1,850 in the top's ``clk`` domain,
so a single ring chain cannot also be within 10% of the top's mean without
mixing clocks in one chain. No chain ends on the first stage of a
synchronizer. The stitched lengths are 1,330 or 1,331 flops in each engine
chain, 619 in each top ``clk`` chain and 202 in the ring chain (run 017). Scan shift runs both clocks at 25 MHz. ``scan_mode`` holds the
resets inactive, opens the clamps and the engine clock gates, forces
``az_switch_en`` high and blocks the asynchronous loss flag. The clock gates
are ``sg13g2_slgcp_1`` cells behind a wrapper. The four engine clock gates in
the top take ``scan_mode`` as their test enable. Every register clock gate in
the engines and the top takes ``scan_en``, so every flop is clocked during
shift and the functional enable acts during capture.
Memory BIST covers all ten SRAMs (section 7).

10. Power Intent
================

The UPF (``upf/azp_top.upf``) puts ``u_engine0`` to ``u_engine3`` in domain
PD_AZ on VDD_AZ and the rest in PD_AO on VDD_AO, with VSS common. Both rails
are 1.2 V nominal, so no level shifter is needed. The switch is the board's
load switch, driven by ``az_switch_en``. Every engine output enters the top
through a clamp built from an ordinary AND gate powered from VDD_AO, placed in
the top beside the engine pins. The clamp enable is the sequencer's isolation
register ORed with the loss flag and gated off by ``scan_mode``. A new engine
port is not accepted without its clamp. Nothing else may stand between an
engine output pin and its clamp: a buffer or delay cell there would lie in
the top's domain and carry the unpowered output further. Antenna diodes may,
and either input of a clamp gate may carry the data.

11. Floorplan
=============

11.1 Engine
-----------

The engine is sized for 52% utilization, counted as standard-cell and SRAM
area over the engine's core area, on the final layout. Both store SRAMs
(416.64 x 118.78 um each) lie side by side along the north edge with their
pins facing the logic below them. All engine signal pins are on the south
edge in two groups, 20 um in from the corners: the 143 inputs within 240 um
at the west end and the 25 outputs within 100 um at the east end. A 2 um
pitch on Metal2 and Metal4 holds them. The 980 um between the groups have no
pins, so a parameter table can lie below them in the top. Signals use
Metal1 to Metal5. The plan's engine of about 1090 x 1090 um, for an
estimated 520,000 um2 of cells and SRAMs, is too small for the measured
engine (section 14.2). The outline was sized at RTL freeze (section 14.3)
and is now fixed at 1360.00 x 1285.20 um. Inside it the core has margins of
10.08 um on the west and east edges and one row (3.78 um) on the south and
north edges, so the core is 1339.68 x 1277.64 um.

The floorplan check accepts the final layout within 2 points of the 52%.
Two points are 33,800 um2, 4.3% of the planned cell area and about half of
the 8% that the core allows for repair and the clock tree. Repair grows
with how far timing is missed before it, so the tolerance takes a growth of
up to 12.7% before the core must be sized again. In the final engine of run
043, repair, the tree and the antenna diodes added 12.6% (813,597 um2 of
cells against 722,303 um2 after scan), and the engine stands at 53.95%, at
the edge of the tolerance. On the slower Liberty revision 0.1.4 they added
13.6% (820,566 um2 of cells, run 064), 54.4% of the core of 1,691,373 um2
that 10 um margins on every edge left. The south and north margins were then
cut to one row, which adds 20,256 um2 of core (1,711,629 um2 in all). The
engine of run 068, with the store SRAMs' diodes, stands at 53.6%.

A clock gate's enable is checked at the gate's own clock pin near the root
of the tree, about 1.3 ns ahead of the registers that the port budget counts
from. The tree builder moves each clock gate to its registers, so a gate
whose enable is computed from an input port in the same cycle (the input
stage's beat and parameter gates from ``beat_valid`` and ``beat_first``, the
reorder's cell and skid gates from ``cell_ready``) can end far from its
enable logic. After the tree, such an enable gets an ``sg13g2_buf_4`` beside
its driver when its gate lies over 100 um away.

11.2 Die
--------

The engines form a 2 x 2 array. The north pair is placed R0 with its pins
facing south, and the south pair is mirrored (MX) with its pins facing north,
so inputs stay west in every copy. Between the rows lies the top's spine,
about 400 um tall, with the clamps along each engine edge. The plan put the
distributor at the spine's west end and the merge at its east end. The
placer puts the distributor, the ring and the BIST in the middle of the
spine, between the tables, where the nets of the west input link meet those
to the four engines' input groups, and the merge east of them towards the
output pins (the placement picture of run 043). The parameter SRAMs
(784.48 x 118.78 um each) lie halfway up the spine, one below each engine
column, centered between that column's pin groups. Nets that cross the
tables' row then pass beside the tables, in three vertical channels of 218
to 615 um. Side by side in the middle, the tables stood below both north
engines' pins, and the top's global route overflowed there (run 016). The
columns are separated by a plain channel of 40 um. A 200 x 200 um keep-out for the process and temperature monitor
lies at the southwest corner. It pushes the south-west engine east, and the
array is aligned to it, which leaves a 210 um band on the west side for the
west pins, the ring and the BIST controller. Rows above the keep-out start
3 um clear of it, since a rail closer to it loses its grid vias to the
keep-out's obstructions. An antenna diode stands beside each engine input
and beside each top gate that an engine output drives. Each signal pin of
the engine's abstract carries the gate and diffusion area of the cells that
its net reaches inside the engine, so that the top's antenna repair sees
the engine's input gates: the diode beside a pin protects a top wire only
through the metal that reaches it, and a long wire on a lower layer charged
an input gate alone before the abstract carried these areas (run 039).

With the measured engine of 1360.00 x 1285.20 um the die is 3010.08 x
3088.68 um, an aspect of 1.026, inside the required 1:1 to 1.3:1 (run 013).
The north and south margins are 58.8 um wide and carry the east-west straps
that tie each supply's column straps to its taps. Pins: link input, clock, resets and scan on
the west edge, output, switch enable and power good on the east edge, the ring
on the north edge, and the supply taps on the north and south edges.

12. Power Grid and IR Drop
==========================

The engine has its own grid on Metal5 (horizontal) and TopMetal1 (vertical),
with its TopMetal1 straps as supply pins, and Metal5 straps that cross the
SRAMs' Metal4 supply pins. The top routes signals up to Metal5 and uses
TopMetal1 (vertical) in top areas only and TopMetal2 (horizontal) over the
whole die. Over each engine column, TopMetal2 straps run north-south directly
above the engine's VDD_AZ and VSS TopMetal1 pins and are joined to them along
their length, with VDD_AO straps in the gaps on their way to the spine. In the
spine and along the north and south margins east-west straps tie each net's
straps together and to its taps. No two nets cross on one layer.

The supply taps are TopMetal2 pins on the north and south edges: five for
VDD_AO (three south, two north), five for VDD_AZ (two south, three north) and
ten for VSS (five on each edge), spread evenly along each edge. In the north
and south margins one TopMetal1 strap per net runs east-west under the
TopMetal2 column straps, so every column strap reaches every tap of its net. The drop limit is 2% per rail at 1.25
times the full-rate workload's power, which is 1.6% at the workload's power.
It is shared as 1.2% in the top (taps to engine pins) and 0.4% in the engine
(pins to cells), because the two drops add and the engine is fed along its
whole TopMetal1 straps. The store SRAMs draw 7.8 mW per engine at full rate
(33.5 pJ per write and 26.0 pJ per read, typical). The plan assumed about
1,300 flops clocked in every cycle per engine. The RTL has 5,322 flops per
engine at ``FFT_LENGTH`` 16, of which about 3,350 are clocked in every cycle
once the rarely loaded words are clock gated, so the plan's estimate of
100 mW on VDD_AZ for all four engines and 15 mW on VDD_AO is low and is kept
only until the first routed run gives the workload's power. The top's drop
was analysed on its first floorplans at these figures and, from run 013 on,
at three times the engines' and twice the top's (75 mW per engine and 30 mW
on VDD_AO). The figures are given in the following table (static drop from
the taps to the engine pins and the top's cells, engine current drawn at one
node per engine, so VDD_AZ and VSS are estimates).

=========== ============== ============== ==============
Rail        Run 010        Run 013        Top share
=========== ============== ============== ==============
VDD_AZ      0.121%         0.387%         1.2%
VDD_AO      6.797%         0.258%         1.2%
VSS         1.104%         1.111%         1.2%
=========== ============== ============== ==============

The engine's own share (0.4%) and the combined drop at 1.25 times the
workload's power are not analysed yet.

13. Verification
================

The bit-exact reference model (``model/``) gives the expected output of
every test. The self-checking top-level testbench ``azp_top_tb`` drives the
link, the output ready and the ring. Its runs are listed in the following
table. A run may chain several tests, with both resets asserted between
them, because the sign-off command takes at most 12 runs.

====================== =====================================================================
Run                    Purpose
====================== =====================================================================
``workload``           full rate for at least 16 groups, prints ``range_bin_cycles``; the
                       activity for power
``params``             a different parameter word in every group
``tones``              tones at known frequencies, cell order and uniqueness
``backpressure``       random output ready and input gaps, stalls at the bank handover, then
                       the output held at every group's first beat, with the same link
                       stall in every group once the pipeline is full (both banks alike)
``swap``               table load during a pass, swap at a pass boundary, refused commands
``powercycle``         power-down and power-up mid-pass, power-up while power good is high
``powerloss``          power-good loss at full rate, power-good glitch while ramping; then
                       ``last_group``, a loss after a pass that ended with group 255
                       (``NEXT_GROUP`` reads 256)
``core_reset``         ``rst_n`` alone in mid-traffic, access in the first cycle after it;
                       then ``resend``, ``rst_n`` 1 to 100 cycles after a group's last
                       output beat and the resend from ``NEXT_GROUP``, every group once
``ring_reset``         ``ring_rst_n`` alone in mid-traffic, interrupted load; then
                       ``ring_pending``, ``ring_rst_n`` swept from 0 to 120 ns after bit 39
                       of a ``START`` write, the pass run with the written ``PASS``
``bist``               BIST with engines off and on, requests during traffic; then
                       ``bist_swap``, BIST with a swap pending, and a load, swap and pass
                       after it
``extremes``           extreme walk and chirp rates, saturation
``registers``          ring register map, requests that meet, ``scan_mode`` holding the
                       switch on and the loss flag off
====================== =====================================================================

The engine's own bench (``tb/engine``) runs at ``FFT_LENGTH`` 8, 16 and 32 on
the model's engine cases: full rate, output stalls, link bursts at the
engine's own pace, lines spaced apart on an idle engine, the bank handover
under a held output, the BIST collar's patterns, and the early bank claim
with the output taken one cycle in nine, and one in three with 400-cycle
holds at every cell of the line (``slowoutput``, ``heldoutput``).

The project's own scripts check what the sign-off command does not measure:
the clamp and domain check against the UPF, a four-state simulation of the
final netlist through a power cycle, BIST on the final netlist, a scan shift
through every chain, flat timing across the hierarchy, the combined IR drop at
1.25 times the workload's power, utilization, pin sides and layers.

14. Derived Figures
===================

14.1 Oscillator SFDR
--------------------

The model (``model/sfdr.py``) measures the oscillator without chirp over
coherent records of at least 2^16 samples and no window, on 57 listed words
and every word with a period of 8 to 256 samples. The results are given in
the following table, from ``model/report.txt``.

========================== ============ =========================================
Frequency word             SFDR         Note
========================== ============ =========================================
0x2000_0000_0000 (fs/8)    95.9 dBc     worst case, table rounding in few spurs
odd multiples of 2^30      98.4 dBc     worst phase truncation
2^32                       113.8 dBc    no truncation with 17 resolved bits
2^32, 15 bits resolved     86.4 dBc     for comparison only
========================== ============ =========================================

The requirement of better than 90 dBc is met with 5.9 dB of margin.

14.2 Sizes
----------

The planned sizes were about 20,000 cells per engine and 12,000 in the top.
The synthesized engine is more than twice the plan, and the planned size is
corrected here. A 16 x 16 multiplication takes about 1,500 to 1,800 cells in
this kit, which has no full-adder cell, and the engine holds the equivalent of
about twelve: three complex multiplications of three products each, the
deramp's two, the two oscillators' corrections and the detect's squarers. Its
5,322 flops, all scan flops, and their selects make up most of the rest.

The cell counts of the ORFS synthesis are given in the following table (ABC
buffers removed). ``FFT_LENGTH`` 16 gives the smallest engine, because it has
one twiddle multiplier in each FFT where 8 and 32 need two in one of them, so
16 is the chosen length.

=================== =========== =========== =========== ========================
Level               8           16          32          Run
=================== =========== =========== =========== ========================
engine              58,092      50,722      61,729      005 (earlier RTL)
engine                          45,857                  010 (clock gated RTL)
top, placed                     7,529                   010
=================== =========== =========== =========== ========================

The engine is therefore specified at about 46,000 cells and 740,000 um2 of
cells and SRAMs, and the top at about 7,500 cells. The engine is above the
40,000 cells that the limits name as twice the first estimate, and within the
1.5 times of that figure which the size check allows a synthesized netlist.

14.3 Die Outline and RTL Freeze
-------------------------------

The outline follows from the engine at 52% utilization. The synthesized
engine has 645,068 um2 of standard cells. Scan adds 77,235 um2 (5,321 flops
swapped to their scan twins), and repair and the clock tree add 8%, so the
engine is planned at 780,088 um2 of cells and 98,977 um2 of SRAMs. At 52%
this needs a core of 1,690,509 um2. Rounded so that an engine and the 40 um
channel are a whole number of 100 um strap pitches, and with 10 um margins
for the core, the engine is 1360.00 x 1285.20 um. This outline is kept, and
the core's margins are those of section 11.1. The die then follows from
the plan's arrangement (section 11.2), as given in the following table.

=============================== ============ ============
Dimension                       Width (um)   Height (um)
=============================== ============ ============
west band                       210.00
two engines                     2,720.00     2,570.40
column channel                  40.00
east margin                     40.08
spine                                        400.68
north and south margins                      117.60
die                             3,010.08     3,088.68
=============================== ============ ============

The aspect is 1.026. The spine needs 221 um for the top's cells at the
placement density and is held at 400 um (review row R10).

The RTL is frozen at commit 59f942d, on which both levels were taken to GDS
and a whole sign-off run (runs 033 and 034; the top's first whole run in
which every check ended is run 041). A later RTL change needs a
reason from a report, a review row or a failing test, which its commit
names.
