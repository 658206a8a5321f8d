005 Engine on pinned RTL
========================

Runs 003 and 004 followed an engine RTL that was being edited, because make
rebuilt synthesis whenever a source changed. From this run on the RTL is
pinned: the working tree (4a96a33 with uncommitted engine edits; sources hash
877b160fbe) was copied to the build folder and passed as ``ENGINE_FILES`` and
``TOP_FILES``. The engine went through synthesis, floorplan, scan, grid,
placement and the bounded timing repair, then gave the views for the top.

Result
------

The engine misses the -0.36 ns target by 22 ps::

  setup WNS                        -0.382 ns
  setup TNS                        -3.883 ns
  hold WNS                         -0.425 ns
  standard cells                    55226
  standard-cell area               792441 um2
  core area                       1770390 um2
  utilization                        50.4 %

The core is 1330.56 x 1330.56 um (die 1350.72 x 1353.24 um). The remaining
failures are few and spread over seven units:

=================================================  ===================================  ==========
startpoint                                         endpoint                             slack (ns)
=================================================  ===================================  ==========
u_deramp/valid_delay[5]                            u_deramp/sine_product_low[17]        -0.382
u_reorder/issue_parity                             u_correction/u_oscillator/frequency  -0.329
u_fft2/g_stage[1].rotate                           u_fft2/g_stage[1].result_imag[15]    -0.285
=================================================  ===================================  ==========

The first is the deramp's operand select ahead of its multiplier, as in run
003. The second crosses from the reorder buffer's issue state into the
correction oscillator's frequency load in one cycle.

Cells per unit at each accepted FFT length, on the same RTL (``make
synth-engine FFT_LENGTH=N``, after removal of synthesis buffers):

=================  ========  ========  ========
unit               8         16        32
=================  ========  ========  ========
u_fft1              8,632     9,668    17,382
u_fft2             17,400     9,647     8,595
u_overlap_buffer    2,395     4,552     8,913
u_reorder           6,936     4,074     4,013
total cells        58,092    50,722    61,729
total area (um2)   868,591   780,355   940,615
=================  ========  ========  ========

FFT_LENGTH 16 is the smallest engine. The areas include both SRAMs.

Not run: hold repair and the clock tree (hold reads -0.425 ns on ideal
clocks), global routing.
