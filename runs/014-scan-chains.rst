014 Scan chains stitched in placement order
============================================

Both levels were rebuilt from the ``git archive`` of commit e598447 (the
copy of run 013) with the scan chains stitched. The new stage
``3_2_scan_chains`` (``flow/scripts/scan_stitch.tcl``) runs after global
placement and before repair, so repair and the tree see the chain wiring.

Stitching
---------

Each scan flop is assigned to the clock port behind its clock pin, traced
through clock gates and buffers. The flops of a domain are ordered along a
serpentine of strips that run away from the edge of the scan pins (upright
strips in the engine, whose pins are on the south edge, and east-west strips
in the top, whose pins are on the west edge). The strip width is
sqrt(3 A / N) for N flops over an area A, which minimizes the serpentine's
length. The order is cut into chains of equal length, so each chain covers
one compact area. If a chain would end on a synchronizer stage (``stage1``
of ``azp_sync``, ``stage1`` or ``stage2`` of ``azp_reset_sync``), the last
other flop takes the end. Every flop's ``SCE`` goes to ``scan_en``. The RTL
ties the unstitched scan outputs low, and the stage removes those tie cells.

The stage's report (``reports/scan_chains.rpt``) gives the chains below.
The length is the sum of the Manhattan distances between consecutive flops.

======  =========  ========  ===========  ==================================================
chain   clock      flops     length (um)  last flop
======  =========  ========  ===========  ==================================================
0       clk        1,330     22,547       u_overlap_buffer/g_word[0].word[21]
1       clk        1,330     21,059       u_overlap_buffer/g_word[12].word[19]
2       clk        1,330     25,684       u_detect/position_delay[9]
3       clk        1,331     20,258       u_detect/imag_high_partial[10]
16      clk        619       9,061        u_ring_crossing.status_snapshot[2]
17      clk        619       11,449       u_merge.g_lane[1].g_entry[9].entry[4]
18      clk        619       7,413        u_merge.skid[3]
19      ring_clk   202       4,721        u_ring_crossing.ring_status[16]
======  =========  ========  ===========  ==================================================

Chains 0 to 3 are the engine's own (strips of 28.1 um). At the top, chains
``4k`` to ``4k+3`` pass engine ``k`` through its ``scan_in[3:0]`` and
``scan_out[3:0]`` and the clamps, as the RTL connects them, and chains 16 to
19 are stitched here (strips of 30.7 um for ``clk``, 48.8 um for
``ring_clk``).

Balance
-------

The engine's chains are within one flop of each other. The top's ``clk``
domain holds 1,857 flops and its ``ring_clk`` domain 202, so with one chain
in the ring domain the top's own chains are 619, 619, 619 and 202 flops:
against their mean of 515 the ring chain is at 39% and the ``clk`` chains at
120%. No split of 2,059 flops into three ``clk`` chains and one ``ring_clk``
chain comes within 10% of the mean without mixing clocks in a chain, which
would need a lockup latch and would put an unsynchronized ``ring_clk`` to
``clk`` path into the shift mode. The chains are therefore balanced within
each level and clock domain, and the floorplan check judges them so.

Flow constraints
----------------

The flow now reads ``constraints/azp_engine.flow.sdc`` and
``constraints/azp_top.flow.sdc`` after the mode's files from the stitched
stage on. They release the case analysis on ``scan_en``, so that the shift
paths into ``SCD`` are timed and get hold repair, and give ``scan_en`` the
ports' input delay. Sign-off reads neither file. The first placement with
``scan_en`` free failed::

  0* | ... |   -3.422 | ... | 5473 | u_fft1/...u_twiddle/real_term_high[18]$_DFF_PN0_/SCE
  final | ... | -0.670 | ... |  784 | u_overlap_buffer/base[5]$_DFFE_PN0P_/D

Repair spent its 100 iterations on the ``scan_en`` tree into 5,321 ``SCE``
pins and left the functional paths at -0.69 ns. A multicycle path of five
periods on ``scan_en`` served the engine, but at the top the crossing bound
(``set_max_delay 7.142`` from ``clk`` to ``ring_clk``) took precedence on the
ring flops' ``SCE`` pins (-2.93 ns). ``scan_en`` now has
``set_false_path -setup``, and its hold stays timed.

Placement before and after stitching:

==========================  ============  ============  ============  ============
figure                      engine 013    engine 014    top 013       top 014
==========================  ============  ============  ============  ============
setup WNS (ns)              +0.052        +0.039        +0.009        0.000
setup TNS (ns)              0.000         0.000         0.000         0.000
hold WNS (ns)               -0.360        -0.344        -0.193        -0.161
standard cells              49,965        51,110        7,553         7,937
cell area (um2)             750,708       759,094       183,100       185,994
utilization                 50.2%         50.7%         80.3%         80.3%
==========================  ============  ============  ============  ============

Checks
------

``scripts/check_floorplan.tcl`` now traces each chain from ``scan_in[n]``
through buffers and delay cells to ``scan_out[n]``, and fails on a chain
that is open, forks, mixes clocks, ends on a synchronizer stage, or is
beyond 10% of its domain's mean. A chain through an engine counts with the
engine's chain behind that pin, and the top's ``scan_out`` must come from
the same engine's ``scan_out``. The Makefile judges chains at every stage
after ``3_1_place_gp``, so CI, which stops there, does not judge them. On
the stitched databases::

  PASS  engine scan chains    4 complete (0 through macros), 4 expected
  PASS  engine scan balance   within 10% of the mean in each domain: clk 1330 to 1331
  PASS  top scan chains       20 complete (16 through macros), 20 expected
  PASS  top scan balance      within 10% of the mean in each domain: clk 619 to 619, ring_clk 202 to 202
  NOTE  top chain lengths     own chains 619/619/619/202, mean 515; shortest 39% and longest 120% of the mean

Not run: a shift simulation through the chains, and the chain check on a
database made to fail.
