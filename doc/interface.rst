..
   ===========================================================================
   interface.rst : AZP ports, ring registers and access rules
   ===========================================================================

#################################
AZP Azimuth Processor: Interface
#################################

This document gives what is seen at the ports and in the ring registers of
``azp_top``, and at the ports of the engine partition ``azp_engine``. The
function behind them is in the specification (AZP Azimuth Processor:
Specification). All ``clk`` ports are sampled and launched on the rising edge.

1. Top Ports
============

The ports of ``azp_top`` are listed in the following table, grouped by
interface and die edge.

==================== ===== ====== ======= ============ =====================================================
Port                 Dir   Width  Edge    Clock        Description
==================== ===== ====== ======= ============ =====================================================
``clk``              in    1      west                 core clock, 140 MHz
``rst_n``            in    1      west    async        core reset, active low
``in_data``          in    48     west    clk          two samples: ``[23:0]`` then ``[47:24]``, I in the low 12 bits
``in_valid``         in    1      west    clk          beat offered
``in_ready``         out   1      west    clk          beat accepted when ``in_valid`` and ``in_ready`` are high
``out_data``         out   64     east    clk          lane ``k`` = ``[16k+15:16k]``, intensity of engine ``k``
``out_valid``        out   1      east    clk          beat offered
``out_first``        out   1      east    clk          beat 0 of a range group, valid with ``out_valid``
``out_ready``        in    1      east    clk          beat taken when ``out_valid`` and ``out_ready`` are high
``az_switch_en``     out   1      east    clk          enable of the board's VDD_AZ load switch
``az_power_good``    in    1      east    async        VDD_AZ power good from the board
``ring_clk``         in    1      north                ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``       in    1      north   async        ring reset, active low
``ring_sel``         in    1      north   ring_clk     frame select
``ring_in``          in    1      north   ring_clk     serial data in, MSB first
``ring_out``         out   1      north   ring_clk     serial read data
``scan_mode``        in    1      west    static       test mode: resets held, clamps open, switch on
``scan_en``          in    1      west    static       scan shift enable
``scan_in``          in    20     west    clk/ring     chain inputs
``scan_out``         out   20     west    clk/ring     chain outputs
==================== ===== ====== ======= ============ =====================================================

Scan chains ``4k`` to ``4k+3`` run through engine ``k``, chains 16 to 18
through the top's ``clk`` domain and chain 19 through the ``ring_clk``
domain. In functional mode ``scan_mode`` and ``scan_en`` are low.

1.1 Link Rules
--------------

* A beat is transferred in every cycle with ``in_valid`` and ``in_ready``
  high. ``in_valid`` may rise and fall freely, and ``in_data`` is read only
  with a transfer.
* ``in_ready`` is low while ``rst_n`` is asserted, in every power state but
  ``RUN``, and outside a pass. The first beat after a start command is beat 0
  of group ``first_group``. ``in_ready`` may be high in the first cycle after
  the start command reaches the core.
* On the output, ``out_valid`` stays high and ``out_data`` and ``out_first``
  stay unchanged until the beat is taken. ``out_valid`` may be high in the
  first cycle after ``rst_n`` ends only if no pass runs, so it is low then.

2. Engine Ports
===============

The engine partition's ports are listed below. Every engine port is
registered inside the engine. Every engine output enters the top through a
clamp to 0.

======================= ===== ====== ==========================================================
Port                    Dir   Width  Description
======================= ===== ====== ==========================================================
``clk``                 in    1      engine clock, from the engine's clock gate in the top
``rst_n``               in    1      engine reset from the sequencer, active low, asserted
                                     asynchronously. The engine leaves reset at the second
                                     ``clk`` edge after it rises.
``scan_mode``           in    1      test mode
``scan_en``             in    1      scan shift enable
``scan_in``             in    4      chain inputs
``scan_out``            out   4      chain outputs
``beat_data``           in    48     one link beat for this engine
``beat_valid``          in    1      beat offered
``beat_first``          in    1      first beat of a line; ``param_word`` is latched with it
``beat_ready``          out   1      beat taken when ``beat_valid`` and ``beat_ready`` are high
``param_word``          in    64     parameter word, stable while a ``beat_first`` beat is offered
``detect_shift``        in    4      intensity shift, static during a pass
``cell_data``           out   16     intensity of one azimuth cell, in output order
``cell_valid``          out   1      cell offered
``cell_ready``          in    1      cell taken when ``cell_valid`` and ``cell_ready`` are high
``idle``                out   1      no sample, line or cell in flight in the engine. It falls
                                     at the ``clk`` edge after the one that takes a beat, and
                                     rises at the edge after the one that takes the last cell
                                     in flight.
``bist_enable``         in    1      ``A_BIST_EN`` of both store SRAMs
``bist_men``            in    1      BIST memory enable of both SRAMs
``bist_write``          in    1      write when ``bist_men`` is high, else read
``bist_addr``           in    8      BIST address
``bist_background``     in    2      0 zeros, 1 ones, 2 checkerboard, 3 inverse checkerboard
``bist_invert``         in    1      inverts the background data
``bist_compare``        in    1      compares the read issued in the previous cycle with its pattern
``bist_clear``          in    1      clears ``bist_fail``
``bist_fail``           out   2      sticky mismatch flag per SRAM (bank 0, bank 1)
======================= ===== ====== ==========================================================

``beat_ready`` stays low for three cycles after each accepted beat, so an
engine takes at most one beat every four cycles, which is the link's full
rate for one engine. ``beat_data``, ``beat_first`` and ``param_word`` are
read only with a transfer. ``cell_valid`` stays high and ``cell_data``
unchanged until the cell is taken.

The checkerboard background is 0x5555_5555 at even addresses and
0xAAAA_AAAA at odd ones. The pattern of a compared read is the one given
with the read itself, one cycle earlier. ``bist_fail`` is set at the second
``clk`` edge after the one that samples ``bist_compare``, and cleared at the
edge after the one that samples ``bist_clear``.

3. Ring Registers
=================

Frames may start two ``ring_clk`` cycles after ``ring_rst_n`` is released,
because the ring reset is released through a two-stage synchronizer. A frame
that is already running at that point is ignored until ``ring_sel`` falls.

The registers are 32 bits wide and addressed by 7 bits. Addresses not listed
read as 0 and ignore writes. Bits not listed read as 0 and ignore writes,
except in ``COMMAND`` (section 3.1). ``PASS``, ``TABLE_LOW`` and
``TABLE_HIGH`` are cleared only while ``rst_n`` and ``ring_rst_n`` are
asserted together. ``ring_rst_n`` clears the other fields, and the copies of
the core state in ``STATUS``, ``BIST`` and ``PROGRESS`` then follow the core
again (section 3.2).

============ ============== ===== ==================================================================
Address      Name           Acc   Description
============ ============== ===== ==================================================================
0x00         ``ID``         R     0x415A_0100
0x01         ``COMMAND``    W     one command bit, section 3.1; reads as 0
0x02         ``PASS``       RW    ``[7:0]`` first_group, ``[15:8]`` group_count - 1, ``[19:16]`` detect_shift
0x03         ``TABLE_LOW``  RW    bits 31:0 of the next table word
0x04         ``TABLE_HIGH`` RW    bits 63:32; a write sends ``{TABLE_HIGH, TABLE_LOW}`` to the table being loaded
0x05         ``STATUS``     R     core status, section 3.2
0x06         ``BIST``       R     ``[9:0]`` pass per SRAM, ``[19:10]`` tested per SRAM, ``[20]`` done
0x07         ``PROGRESS``   R     ``[8:0]`` words loaded, ``[24:16]`` ``NEXT_GROUP``, the next group to be output
============ ============== ===== ==================================================================

3.1 Commands
------------

A write to ``COMMAND`` with exactly one of the bits below set, and bits 31:7
clear, sends that command to the core. Any other value is ignored and sets
``REFUSED``. While a ``POWER_DOWN`` waits for the group boundary, ``START``,
``POWER_DOWN`` and ``BIST_START`` are refused. ``BIST_START`` is accepted
with a swap pending and drops the swap, because the march destroys the
table that the swap names.

===== ================ ==========================================================================
Bit   Command          Accepted when (otherwise ignored, ``REFUSED`` set)
===== ================ ==========================================================================
0     ``START``        power state ``RUN``, no pass running, table valid after any pending swap,
                       no load into that table, ``first_group + group_count <= 256``
1     ``POWER_UP``     power state ``OFF``
2     ``POWER_DOWN``   power state ``RUN``, no BIST running
3     ``SWAP``         no load in progress, the other table valid, no swap pending
4     ``LOAD_START``   no swap pending, no BIST running
5     ``BIST_START``   no pass running, no load in progress, power state ``OFF`` or ``RUN``, no BIST running
6     ``CLEAR``        always; clears ``REFUSED``, ``OVERRUN`` and ``POWER_LOSS``
===== ================ ==========================================================================

3.2 Status
----------

``STATUS`` holds the fields in the following table. Apart from its ring-side
flags, it is a copy of the core state taken at most about 2 us before the
read.

======== ================ ===================================================================
Bits     Field            Meaning
======== ================ ===================================================================
3:0      ``POWER_STATE``  0 OFF, 1 WAIT_LOW, 2 RAMP, 3 RESET, 4 RELEASE, 5 RUN, 6 DRAIN,
                          7 ISOLATE, 8 SHUTDOWN
4        ``PASS``         a pass is running
5        ``VALID0``       table 0 valid
6        ``VALID1``       table 1 valid
7        ``IN_USE``       table in use
8        ``SWAP_PENDING`` a swap waits for the next start
9        ``LOADING``      a load is in progress
10       ``POWER_LOSS``   power good was lost while the engines were on (sticky)
11       ``REFUSED``      a command was refused (sticky). An invalid ``COMMAND`` value sets it
                          on the ring side, which ``ring_rst_n`` clears.
12       ``OVERRUN``      a ring write came while a transfer was pending (sticky, ring side)
13       ``BIST_BUSY``    BIST running, or the engine reset held for 16 cycles after it
14       ``BIST_DONE``    BIST finished since the last ``BIST_START``
======== ================ ===================================================================

4. Requests That Meet
=====================

The outcome of every pair of requests that can meet on one resource is given
in the following table.

======================================================= ===============================================================
Case                                                    Outcome
======================================================= ===============================================================
``TABLE_HIGH`` write without a load                     ignored; no flag set
``TABLE_HIGH`` write after word 255                     ignored; the table stays valid
``LOAD_START`` during a load                            restarts the load at word 0
``SWAP`` during a load                                  refused
``LOAD_START`` with a swap pending                      refused
``BIST_START`` with a swap pending                      accepted; the swap is dropped
load against the read-ahead                             no conflict: a load writes only the table not in use
``SWAP`` during a pass                                  accepted; applied at the next ``START``
``START`` during a pass                                 refused
``START`` before ``RUN``                                refused
``POWER_UP`` in any state but ``OFF``                   refused
``POWER_DOWN`` outside ``RUN``                          refused
``POWER_DOWN`` during a pass                            accepted; the state stays ``RUN`` until the group
                                                        boundary, then ``DRAIN``
``BIST_START`` during a pass or a load                  refused
any command during BIST                                 refused, except ``CLEAR``
ring write during a pending transfer                    a write to ``COMMAND``, ``PASS``, ``TABLE_LOW``
                                                        or ``TABLE_HIGH`` is dropped; ``OVERRUN`` set
ring write while a transfer sent during ``rst_n`` waits dropped; ``OVERRUN`` set
ring command or table word near ``rst_n``               discarded; ``REFUSED`` set, if it reaches the core during
                                                        ``rst_n`` or within five ``clk`` cycles after it
command taken just before ``rst_n``                     carried out; it may also set ``REFUSED`` after
                                                        the reset, because the ring side still offers it
``ring_rst_n`` while a write is being sent to the core  carried out with the written values; a table word that
                                                        reaches the core after the reset has aborted the load
                                                        is ignored
loss of power good during a load                        the load goes on; the tables are on VDD_AO
loss of power good during BIST                          BIST goes on; the engines' SRAMs report not tested
======================================================= ===============================================================
