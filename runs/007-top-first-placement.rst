007 Top first placement
=======================

The top RTL of the pinned copy was synthesized with the engine as a black box
(its views from run 006), floorplanned from the engine's size, scan-replaced
(1,983 scan flops), given its grid and placed. Timing is read through the
engine's Liberty view at placement, slow and fast corners loaded, with OCV
and uncertainty, in the func mode.

Floorplan
---------

The die follows from the engine size, the 210 um west band, the 40 um column
channel and a 400 um spine (the cells need 237 um of it at 55% density)::

  top cells, synthesized             160275 um2
  engine                          1360.00 x 1345.68 um
  spine needed                        237.4 um (at least 400)
  die                             3010.08 x 3152.10 um
  aspect                              1.047

The planned die was 2470 x 2620 um for a 1090 um engine.

Result
------

The top misses the -0.36 ns target::

  setup WNS                        -0.813 ns
  setup TNS                       -48.704 ns
  hold WNS                         -0.251 ns
  standard cells                    11368

======================  ==========  =========  ==========
unit                    worst (ns)    failing   endpoints
======================  ==========  =========  ==========
u_merge                     -0.813         79       2,256
u_distributor               -0.511          1         482
u_power_seq                 -0.060          3          46
======================  ==========  =========  ==========

The worst paths start at ``out_ready``. After its 3.6 ns input delay the port
drives 0.37 pF of wire (0.97 ns) straight to the merge's enable tree, which
fans out to the 64-bit output register::

  3.600    3.600 ^ input external delay
  0.971    4.571 ^ out_ready (in)
  ...
          7.391 ^ u_merge.beat[1]$_DFFE_PN0P_/D
         -0.813   slack (VIOLATED)

Fix
---

The flow had no port buffers, so every port drove its whole net from the pin.
``buffer_ports`` was added after global placement at both levels (run 009).
The RTL side remains: ``out_ready`` enters the output register's enable in the
same cycle, and a registered ready (skid buffer) in the merge would take the
port off that path.
