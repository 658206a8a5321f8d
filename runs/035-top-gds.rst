035 Top to GDS
==============

The top of run 033 was built again against the final engine views of run
034 (commit aeeb1da and the ECO stage of 5585399, RTL 59f942d) and taken to
GDS. Its whole sign-off run was not reached; the checks below were run on
the final top instead.

Detailed route and ECO
----------------------

The first detailed route of the top reached 0 violations after 44 passes.
Antenna repair after it put in diodes for 63 nets, and the router then
spent over half an hour in one tile of the third pass without a line of
progress, so the run was stopped. The top now repairs antennas on its
global route, where the estimate found one net, and its detailed route
reached 0 violations again (one net over the antenna ratio left, not
repaired).

On the extracted wires at RC max the top read -1.213 ns of setup, from
``u_param_table.in_use`` to ``u_param_table.g_table[0].address[2]``. The
path crosses the spine on weak gates (``sg13g2_nor2_1`` driving 0.170 pF at
a 2.1 ns slew, ``sg13g2_o21ai_1`` driving 0.181 pF at 2.7 ns) with 0.47 ns
of clock skew against it. The ECO sized 43 small buffers on failing paths,
buffered 32 nets for slew and capacitance, resized 13 cells for setup and
repaired hold; repair_timing had stopped with RSZ-0074 in the first try, and
the stage now reports such a stop and goes on. 901 nets were routed again,
to 0 violations. The table below gives the flow's own figures.

==========================  ============  ============
figure (flow, extracted)    before ECO    after ECO
==========================  ============  ============
setup WNS, slow (ns)        -1.213        +0.038
hold WNS, slow (ns)         -0.011        +0.086
setup WNS, fast (ns)        +1.933        +1.929
hold WNS, fast (ns)         -0.055        -0.008
==========================  ============  ============

Checks on the final top
-----------------------

The sign-off command was run on the final top with ``--only timing`` and
``--only placement,macros,grid,routing,antenna`` (each into a folder of its
own), with the engine's views of run 034. The project's own checks read the
final netlists. The results are given in the following table.

==============================  =============================================
check                           result
==============================  =============================================
slack, setup                    met in every mode and corner
slack, hold (fast)              -0.008 ns, one endpoint in the merge
electrical                      slew 2.836 ns at edge diodes behind one
                                driver (limit 2.507), 443 fF on one ECO
                                buffer (limit 300)
parasitics, corners, clocks,    pass
sdc, constrained, exceptions
placement, macros, routing      pass
antenna                         6 nets over the ratio, up to 466 (limit 200)
grid                            188 filler pins of one row cut off from VSS
scan-shift-top                  20 chains (16 through the engines) of 1,330,
                                1,331, 619 and 202 flops shift, capture and
                                shift with resets asserted
bist-netlist                    all ten SRAMs tested and passed (register
                                0x001FFFFF), 41.0 us after the command
UPF check on the final netlist  fails, 92 of 119 items (below)
flat-timing                     setup met in every mode (+0.038 ns slow,
                                +1.941 ns fast); hold -0.008 ns at the fast
                                corner in every mode, the top's endpoint
fourstate-netlist               fails: engine 3's scan outputs unknown
==============================  =============================================

Flat timing read the top's SPEF from the ``--only timing`` run and the
engine's from its whole run, and matched the top's own figures, so no path
across the engine edge is worse flat than the views show (worst into the
engines +0.692 ns setup and +0.361 ns hold, out of them +0.586 ns and
+0.097 ns).

The four-state run on the final netlists stopped at cycle 9,849 with
``scan_out[12]`` to ``scan_out[15]``, engine 3's chain outputs, unknown at
a point where the bench expects them known. With a top netlist after its
tree it had passed, so the ECO's or the diodes' changes on the top are the
first place to look. The cause is not traced.

The UPF check on the final netlist finds three things the synthesized
netlist did not have. Each engine output also drives its edge diode, which
the check counts as a load that is not a clamp. Repair swapped the inputs of
some clamp gates, so the engine output reaches the clamp on its other pin.
At least two hold buffers (``hold2866``, ``hold2879``) stand between an engine output
and its clamp, on the switched side of the clamp, which is a real fault of
the power intent: the nets from engine outputs to clamps must be kept out of
repair. The first two need the check to know diodes and symmetric clamps,
the third a flow change.

Not run
-------

The top's whole sign-off run, the combined drop (it needs the top's drop
analysis), and the floorplan check on the final layouts.
