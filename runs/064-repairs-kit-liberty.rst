064 Repaired design on the kit's Liberty 0.1.4, power at the full-rate window
=============================================================================

Commit ce900d0 repairs four faults of the design (review rows R34 to R37),
takes the kit's standard-cell Liberty 0.1.4 into the flow and into both
sign-off configurations (R39), and takes power over the workload's
full-rate window (R38). Commit b8dbd92 adds the top bench's tests of the
repairs. This run is one ``make signoff`` from a clean clone of ce900d0,
started at 17:28. The clone was fast-forwarded to b8dbd92 at 18:05, while
the engine was in detailed routing and before the first sign-off step.
b8dbd92 changes only the bench, the bench's run list in the design files
and the documents, which no build stage reads, so every stage and check
ran on b8dbd92's files. The run was started without
``SIGNOFF_RECORD=--record``, so each level's ``record`` check compared the
new figures with run 062's and failed. Each level's whole run was then
repeated with ``--record`` on the same layouts (below).

The engine build took 3,667 s and the top build 3,894 s, about half of
run 062's times. CI passed 15 of 15 steps on b8dbd92 beside the engine
build.

Whole runs
----------

Both levels pass every check but ``record`` in the run itself. The
engine's repeat with ``--record`` gives ``SIGNOFF PASS`` (28 checks
passed, ``lock`` not applicable in a clone) with the same figures. The
top's repeat is given under Top repeat below.

=================================  ==========================  ==========================
figure                             engine                      top
=================================  ==========================  ==========================
setup, slow, RC max                +0.19101 ns                 +0.244 ns
worst setup path                   ``beat_valid`` to the        ``out_ready`` to
                                   parameter clock gate of      ``u_merge.out_data[1]``
                                   the input stage
hold, fast, RC min                 +0.029842 ns                +0.031379 ns
power, full-rate window            83.96 mW                    351.92 mW (engines at
                                                               their own 83.96 mW)
static drop at that power          0.115% VDD, 0.080% VSS      0.672% VDD_AZ, 0.379% VSS,
                                   (limit 0.4%)                0.118% VDD_AO (limit 1.2%)
LVS                                190,417 instances, 53,798   177,094 instances, 10,664
                                   nets, 170 ports             nets, 171 ports
mutants, full and control draw     26 of 30, 19 of 20          28 of 30, 15 of 20
cell area                          820,566 um2                 244,837 um2
=================================  ==========================  ==========================

The power window runs from 489,227 ns to 522,252 ns of the workload run,
where every engine streams (``steady_start_ns`` to ``steady_end_ns``).
Run 062 averaged over the whole run, mostly the table load with the
engines off, and gave 6.85 mW per engine and 39.4 mW in all. The store's
two SRAMs draw 6.78 mW of the engine's 83.96 mW (``macro_power_mw``),
against the 7.8 mW that the specification estimates from their Liberty
energies at full rate. The record check's failures in the run were:

::

   azp_engine  fail power_mw: 83.963, recorded as 6.8464 (within 0.137)
   azp_top     fail cell_area_um2: 2.4484e+05, recorded as 2.3597e+05 (within 4.72e+03)
   azp_top     fail excepted_endpoints: 1280, recorded as 1244 (within 0.02)
   azp_top     fail power_mw: 351.92, recorded as 39.42 (within 0.788)
   azp_top     fail setup_slack_ns: 0.244, recorded as 0.079922 (within 0.143)
   azp_top     fail wire_length_um: 1.391e+06, recorded as 1.3637e+06 (within 2.73e+04)

The engine's ECO rounds ended at +0.099 ns of setup in the flow's own
extraction, and sign-off gives +0.191 ns, against +0.326 ns in run 062 on
Liberty 0.1.3. The top's five rounds
went to +0.134, +0.243, +0.246, +0.238 and +0.238 ns. The fourth round put
one diode on the one net over the ratio, and the fifth found nothing to
do.

Top repeat
----------

The top's whole run repeated with ``--record`` on the same layout, after
the last group had ended, gives ``SIGNOFF PASS`` (29 checks passed, ``lock``
not applicable in a clone) with the figures of the table above. Its
``levels`` check reads the engine's repeated run, which passed. Both
repeats wrote their figures into ``runs/signoff.csv``. The top's repeat
ended its last check, the mutant runs, 1,828 s after it started.

Own checks
----------

Three own checks fail. Every other check passes, and every bad input fails
as it must.

=========================  =================================================
check                      result
=========================  =================================================
``floorplan-check-final``  fail: engine utilization 54.4% against
                           52 +- 2 points (53.99% in run 062)
``fill-timing``            fail: engine +0.137 ns with its fill grounded,
                           against the floor of +0.175 ns (+0.191 ns
                           without fill); flat +0.224 ns (floor +0.080 ns)
                           and hold +0.029 ns pass; no slew or capacitance
                           miss
``antenna-strict-top``     fail: 2 gate shapes at 250.4 from Metal3 inside
                           parameter table 1's SRAM, at (2342.3, 1524.0)
                           and (2342.3, 1525.6), near its ``A_ADDR[6]`` and
                           ``A_BIST_ADDR[6]`` pins (2,966 s)
``flat-timing``            +0.239 ns setup (slow), +0.030 ns hold (fast) in
                           every mode; into the engines +0.375 and
                           +0.175 ns, out of them +1.444 and +0.054 ns
``combined-ir``            at 1.25 times the power: 0.147% VDD_AO, 0.983%
                           VDD_AZ, 0.574% VSS (limit 2%)
``decap-capacitance``      VDD_AZ 4.838 nF (1.209 nF per engine), VDD_AO
                           1.762 nF
``fourstate-netlist``      pass, 512 s
``scan-shift-top``,        pass
``scan-shift-engine``
``bist-netlist``,          pass, all ten SRAMs
``bist-guard``
``handoff-check``          pass, and the UPF check 119 of 119
``check-upf-final``        pass
=========================  =================================================

The kit's 0.1.4 views time the same paths about 3% slower than the
platform's 0.1.3 copy. The flow now repairs against them, and the engine
came out 6,325 um2 larger than in run 062 (820,566 against 814,241 um2).
That takes its utilization over the floorplan check's 54%, and its
outline is at the die-area goal's maximum. With the fill grounded the
engine keeps +0.137 ns, under release 1.0's +0.175 ns, which was timed on
0.1.3. Both stand in ``signoff/pending``. The strict deck's two gate
shapes lie inside the SRAM, on a net into one of its address pins; the
sign-off command's own antenna check passes on every net, and the fourth
ECO round, which repairs what that check finds, does not see them.

Where the engine's area went
----------------------------

To find the growth, the engine of b8dbd92 was built once more with the
platform's 0.1.3 Liberty in the platform copy (a working copy, not
committed). Both builds are equal after placement. The difference comes
in the repair after the clock tree and at global route, in the flow's
own logs (RSZ-0040 setup buffers, RSZ-0032 hold buffers):

=========================  ====================  ====================
repair                     0.1.4 (run 064)       0.1.3
=========================  ====================  ====================
placement, setup           12 buffers            5 buffers
clock tree, setup          58 buffers, 134       31 buffers, 95
                           resized               resized
clock tree, hold           314 buffers           177 buffers
global route, setup        129 buffers           95 buffers
global route, hold         30 buffers            6 buffers
=========================  ====================  ====================

Buffers, inverters and delay cells cover 121,710 um2 after detailed
routing on 0.1.4 and 114,931 um2 on 0.1.3, while flops and logic stay
within 100 um2. Most of the 6,325 um2 is hold buffers: the 0.1.4 fast
corner gives more hold misses at the same placement and tree, and each
costs a delay cell. Any fix has to cut those, since the outline cannot
grow.

Not run
-------

The engine's density run on its GDS (``make density-engine``, three jobs,
718 s) misses only TopMetal2's global minimum (TM2.c), which the top's
straps meet over the engine, as in runs 060 and 062. The top's density
run, which reads the engines' filled shapes, passes every rule (three
jobs, 1,350 s). The kit's extra DRC rules at both levels and ``signoff
run --release`` were not run on these layouts.
