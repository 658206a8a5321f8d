010 Both levels on commit 3075acc
=================================

The engine RTL was committed after run 009 with the sine table as a ROM,
three-multiplication complex products, a serial deramp oscillator and
word-level clock gates throughout. Both levels were rebuilt from commit
3075acc (``git archive`` into the build folder, passed as ``ENGINE_FILES`` and
``TOP_FILES``) with the flow of run 009.

Result
------

Synthesis gives 45,857 engine cells (740,494 um2 with both SRAMs) and the
floorplan stage sizes the engine at 1360.00 x 1285.20 um. The top's die
follows at 3010.08 x 3031.14 um (aspect 1.007).

==========================  ==============  ==============  ==============
figure                      engine 009      engine 010      top 010
==========================  ==============  ==============  ==============
setup WNS (ns)              -0.296          -0.502          -0.256
setup TNS (ns)              -3.148          -7.449          -1.034
hold WNS (ns)               -0.399          -0.342          -0.426
standard cells              55,428          49,883          7,529
cell area (um2)             794,274         749,088         178,417
utilization (spec basis)    50.4%           50.1%           81.8%
==========================  ==============  ==============  ==============

The top meets the -0.36 ns placement target; the engine misses it by 0.14 ns
in one unit::

  u_deramp/valid_delay[5]$_DFF_PN0_ -> u_deramp/real_low[17]$_DFF_PN0_   -0.502 (VIOLATED)
  in_valid -> u_distributor.in_ready$_DFF_PN0_                          -0.256 (VIOLATED)

======================  ==========  =========  ==========
engine unit             worst (ns)    failing   endpoints
======================  ==========  =========  ==========
u_deramp                    -0.502         21       1,100
u_fft1                      -0.267          8       1,696
u_fft2                      -0.241          5       1,684
u_reorder                   -0.115          4       1,666
u_correction                -0.087          1       1,278
u_overlap_buffer            -0.061          1       2,190
======================  ==========  =========  ==========

The deramp path is the one of runs 003 to 009: the operand select driven by
``valid_delay[5]`` ahead of the shared multiplier, now ending in the
three-multiplication product's ``real_low`` register.

The static drop at the taps (``make ir-top``)::

  VDD_AZ           1.45      0.121        1.2
  VDD_AO          81.56      6.797        1.2
  VSS             13.25      1.104        1.2

``make floorplan-check`` passes every item (engine utilization 50.1%); the
scan chains are not stitched and are not judged.

Not run: clock tree, hold repair, global routing, scan stitching.
