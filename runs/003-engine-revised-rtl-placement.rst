003 Engine placement on the revised RTL
=======================================

The engine RTL was revised after run 002 (oscillator table and multipliers;
the uncommitted working tree on top of 4a96a33, whose engine diff hashes to
62fec5b82b). It was synthesized and placed with the same flow, now with
repair_timing bounded to 100 iterations.

Cause and effect
----------------

The oscillators fell from about 12,400 to about 4,000 cells each and the
sine-table path is gone. Synthesis gives 50,248 cells and 674,236 um2 of
standard cells, so the floorplan stage sized the core at 1344.48 x 1345.68 um.
Placement and the bounded repair reach -1.146 ns::

  setup WNS                        -1.146 ns
  setup TNS                       -27.445 ns
  hold WNS                         -0.420 ns
  standard cells                    54430
  standard-cell area               782563 um2
  utilization                        48.7 %

The worst path starts at ``u_deramp/valid_delay[5]``, fans out through four
buffers to the operand select of the deramp's shared multiplier, and ends at
``u_deramp/sine_product[26]`` after the multiply: the select and the multiply
share one cycle. The units that still fail are listed below.

======================  ==========  =========  ==========
unit                    worst (ns)    failing   endpoints
======================  ==========  =========  ==========
u_deramp                    -1.146         31       1,012
u_fft1                      -0.815         27       1,680
u_fft2                      -0.399         12       1,668
u_correction                -0.325          4       1,258
u_overlap_buffer            -0.301          4       2,198
u_input_stage               -0.157          6         300
======================  ==========  =========  ==========

======================  ==============  ==============
figure                  run 002         this run
======================  ==============  ==============
synthesized cells       72,099          50,248
setup WNS (ns)          -14.272         -1.146
setup TNS (ns)          -1371.9         -27.4
placed cells            79,045          54,430
cell area (um2)         1,024,733       782,563
utilization             49.0%           48.7%
======================  ==============  ==============

Fix
---

Repair took the cell area from 750,528 um2 (synthesis plus scan) to 782,563
um2, 4.3%, against the 12% assumed for sizing, so the placed utilization came
out 3.3 points under 52%. The sizing growth was set to 1.08, which leaves room
for the tree and hold buffers, and the check's tolerance to 2 points (run 004).
The -1.146 ns needs the RTL: a register between the operand select and the
multiplier in the deramp, and a look at the FFT butterflies.

Hold is read with ideal clocks and before hold repair.
