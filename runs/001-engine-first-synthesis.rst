001 Engine first synthesis
==========================

The engine RTL of commit 4a96a33 was synthesized through ORFS, hierarchically,
with ABC_AREA = 1 at FFT_LENGTH 16, and floorplanned by the flow's own stage.
After the synthesis buffers were removed it holds 72,099 cells and 893,779 um2
of standard cells, against the plan's estimate of 20,000 cells and 520,000 um2
after scan and repair. The engine's cell ceiling in its limits is 40,000.

Cause
-----

Two units hold most of it. Each oscillator (``u_deramp/u_oscillator``,
``u_correction/u_oscillator``) synthesizes to about 12,400 cells and 127,000
um2, and each of the four complex multipliers (deramp, correction and the two
FFT twiddles) to 6,300 to 8,000 cells. The FFT length is not the lever that
the plan expected it to be.

The cells per unit, from ``make synth-engine`` (``reports/unit_cells_fft16.rpt``):

======================  ========  ========  ===========
unit                       cells     flops    area (um2)
======================  ========  ========  ===========
u_correction              19,018       729      205,513
u_deramp                  17,490       694      187,279
u_fft1                    10,897       871      137,931
u_fft2                    10,853       865      137,359
u_store                      503       170      110,484
u_overlap_buffer           4,545     1,099       83,608
u_reorder                  4,355       833       70,366
u_detect                   3,586       165       41,684
u_input_stage                441       149       10,465
u_bin_reader                 222        24        2,936
u_bist_collar                168        23        2,355
total                     72,099     5,629      990,441
======================  ========  ========  ===========

The store's area includes the two SRAMs (98,977 um2).

Floorplan consequence
---------------------

The floorplan stage sized the core for 52% on the specification's basis::

  standard cells, synthesized              893779 um2
  scan growth                               81677 um2 (5627 flops)
  repair and tree growth                     1.12
  SRAMs                                     98977 um2 (2 SRAMs)
  core                                1513.92 x 1515.78 um
  die                                 1534.08 x 1538.46 um

============================  ==============  ==================
figure                        plan            this run
============================  ==============  ==================
cells                         20,000          72,099
engine die                    1090 x 1090 um  1534 x 1538 um
top die (derived)             2470 x 2620 um  3358 x 3538 um
============================  ==============  ==================

The counts at FFT_LENGTH 8 and 32 were not taken on this RTL. Run 005 gives
them for the revised RTL.
