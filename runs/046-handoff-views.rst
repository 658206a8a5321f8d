046 Hand-off views of both levels, read back
============================================

``make handoff`` writes every view that chip integration takes, for the top
and for the engine, from each level's final database into
``build/<level>/handoff/``, and ``make handoff-check`` reads each one back.
Both ran on the final layouts of run 043 with the project files at commit
8c12f48, 4 threads. The views were first written from the engine of run 043
and the top before its last ECO fix (commit 7892f42), where the top's
netlist with supply pins failed its read-back: each of the 20 supply taps
was a port of its own, apart from the net that the cells use. The taps are
now shapes of one port per net (run 043), and the read-back passes.

Views
-----

Each level gets its GDS, the LEF abstract, Liberty at the slow, typical and
fast corners (each written in a session of its own), the netlist without
and with supply pins, SPEF at RC max and RC min, and one SDC per mode. The
top also gets the UPF, and the engine a short text that names it as the
switched domain PD_AZ of the top's UPF. The SDC files are written by
OpenROAD's ``write_sdc`` from the final database with the tree built, so
the mean register clock arrival that the project's constraints take from
the sign-off command's helper is a number in them, and the file's head
gives it::

    # Clocks are propagated. Mean register clock arrival:
    #   clk        slow 4.822 ns, typ 3.063 ns, fast 2.113 ns
    #   reference  u_param_table.g_table[1].address[1]$_DFF_PN0_/CLK
    #   ring_clk   slow 1.412 ns, typ 0.930 ns, fast 0.646 ns

The SPEF files are the flow's extraction of the final database, scaled to
RC max (1.12) and RC min (0.88) as sign-off scales its own.

Read-back
---------

``make handoff-check`` ended ``HANDOFF CHECK PASS`` in 268 s; each line
below is from its logs.

==========================  ===============================  ===============================
read-back                   engine                           top
==========================  ===============================  ===============================
LEF in OpenROAD             1 macro, 168 signal and 2        1 macro, 168 signal and 3
                            supply pins                      supply pins
Liberty, each corner        170 pins, 305 arc sets, 608      171 pins, 240 arc sets, 478
                            arcs; pins equal to the LEF's    arcs; pins equal to the LEF's
netlist with the Liberty    53,383 instances, 0 unresolved   10,792 instances, 0 unresolved
views                       cells                            cells
netlist with supply pins    106,768 cell supply pins, 0      21,586 cell supply pins, 0
                            unconnected                      unconnected; 3 supply nets,
                                                             each with its port
SPEF at RC max and RC min   0 names not found, 0 nets        0 names not found, 0 nets
                            without parasitics, 0 partly     without parasitics, 0 partly
                            annotated                        annotated
SDC, every mode             0 unmatched objects,             0 unmatched objects,
                            check_setup clean                check_setup clean
UPF                         (domain of the top)              UPF check 119 of 119
==========================  ===============================  ===============================

The SPEF read-back counts drivers that have no load (274 in the engine, 53
at the top), which carry no parasitics and are not failed. At the top,
``az_power_good``, ``rst_n``, ``ring_rst_n`` and the power-good
synchronizer's first flop are timed by ``set_max_delay`` alone, as the
specification gives (section 8.2), and check_setup reports them as it does
on the project's own constraints.

``make handoff-check-bad`` gives each read-back a bad input: the LEF without
one pin, a Liberty view with its cell renamed, a netlist with a cell that no
view holds (with and without supply pins), a SPEF without the ``clk`` net
and one that names a net the netlist lacks, an SDC that names a missing pin
and one without the input delays of ``beat_data``, and the UPF check's own
bad cases. Every read-back failed on its bad input for the reason it
names, and the target ended ``handoff-check-bad: every read-back failed on
its bad input, as it must`` (329 s).

Weaknesses
----------

* Each hand-off SDC names one reference register a clock, chosen for all
  three corners at once. Sign-off picks the register nearest the mean in
  each corner's session, so a chip run with these files reads a few
  picoseconds apart from sign-off at the port paths (2.1164 against
  2.1200 ns at the fast corner in a trial).
* The Liberty views list the supply pins as plain input pins, as
  ``write_timing_model`` writes them.
* The engine holds a NOR gate (``u_input_stage/_159_``) whose output
  ``reserve_last`` has no load.
