# AZP azimuth processor

AZP is the step-transform azimuth processor of a small radar satellite's
quicklook chip, in IHP SG13G2 at 140 MHz. It takes corner-turned azimuth
lines of 12-bit I/Q samples on a 48-bit valid/ready link, focuses four range
bins at a time with a two-stage step transform, and returns detected
intensity on a 64-bit valid/ready link, one range bin every 68 cycles. Four
copies of the engine partition `azp_engine` sit on the switched supply
VDD_AZ. The always-on top `azp_top` on VDD_AO holds the link interfaces, two
256x64 parameter tables, memory BIST, the configuration ring and the power
sequencer. The design has ten SRAMs.

![Routed engine partition, run 068](runs/azp_engine_routed.png)

The picture shows the routed engine of run 068: the two store SRAMs along
the north edge with their supply straps, and the Metal3 and Metal4 signal
wiring over the standard cells below them. The routed top of the same run is in
`runs/azp_top_routed.png` (the four engines under their TopMetal2 straps),
and its placement, coloured by unit with the engines, the parameter tables,
the keep-out and the pin sides, in `runs/azp_top_placement.png`.

The specification, interface, integration notes and review table are in
`doc/`. Each run that decided something has a record in `runs/`, and
`runs/runs.csv` lists every run's figures.

## Status

Release 1.0 is commit cd599a6, signed off at both levels by one
`make signoff SIGNOFF_RECORD=--record` from a clean clone (run 050), without
decap cells or fill. It stays the release. Rows of the table below that name
run 050 or earlier are release 1.0's figures.

Since then the design has decap cells and a density fill (runs 052 to 063)
and four repairs: the engine's early bank claim at `FFT_LENGTH` 32, a swap
pending across BIST, `NEXT_GROUP` after a core reset and after group 255,
and a ring reset during a transfer (review rows R34 to R37). The flow and
sign-off now read the kit's standard-cell Liberty, revision 0.1.4, where
everything up to run 063 read the flow platform's copy, revision 0.1.3,
which times the same paths about 3% faster (review row R39). Power and
every drop figure are now taken over the workload's full-rate window
(review row R38). The engine's core fills more of its frozen outline, a
clock gate whose enable comes from an input port gets a buffer beside its
enable driver, and every SRAM input that a cell drives gets an antenna
diode (review rows R40 to R42). The latest run is run 068, one
`make signoff SIGNOFF_RECORD=--record` from a clean clone of commit
b4730b8. What stands on it:

* Both levels give `SIGNOFF PASS`, and all 28 steps of `make signoff`
  pass. The engine has +0.259 ns of setup and +0.034 ns of hold,
  83.72 mW at full rate and 0.151% of static drop against its 0.4%. The
  top has +0.311 ns of setup and +0.033 ns of hold, 351.0 mW and at most
  0.670% of drop (VDD_AZ) against its 1.2%.
* Every own check passes: the strict antenna deck finds no gate shape
  over 200, the engine stands at 53.6% utilization and keeps +0.207 ns of
  setup with its fill grounded against the floor of +0.175 ns, flat timing
  gives +0.312 ns and +0.030 ns (+0.291 ns with both fills), and the
  combined drop is 1.026% (VDD_AZ) against 2%.
* On the same layouts, in runs of their own, the engine's extra DRC rules
  pass, the engine's density run misses only TopMetal2's global minimum,
  as planned, the top's density run passes every rule, and the top's extra
  DRC rules pass. `signoff run --release` has not run on them, and fails at the engine's
  mutant draw at a release (below).
* The run before it, run 067 of commit 5183337, stopped in the top's
  fourth ECO round, where OpenROAD's buffer-removal move ended with
  signal 11; the top's two antenna rounds now skip that move (commit
  b4730b8, `runs/068-store-sram-diodes.rst`).

The sign-off configurations leave out the kit's extra DRC rules, as a
release of over 10,000 cells does, and the density rules. Both run on the
same layouts in runs of their own (`make drc-extra`, `make density`).

`signoff run --release` fails at both levels on release 1.0 and on the
candidate of release 1.1 for one reason. The engine passes 29 of its checks
and fails `mutants`: a release counts only the design's own bench, the
top's, with which the engine's full draw catches 24 of 30 (80%) against the
26 (85%) asked, 2 mutants short. The top fails `levels`, which reads the
engine's release verdict. A fourth attempt made the engine's own bench its
design bench (run 051). The command refuses that bench as it stands,
because its store bank check is bound inside the design, and without the
check it catches 24 of 30 as well, so the configuration stands.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Engine setup and hold on Liberty 0.1.4, slow and fast corners | met | setup +0.259 ns (`beat_valid` to the input stage's parameter clock gate), hold +0.034 ns; +0.303 ns and +0.031 ns in run 065 | whole sign-off run, run 068 |
| Top setup and hold on Liberty 0.1.4 | met | setup +0.311 ns (`out_ready` to `u_merge.out_last`), hold +0.033 ns, every mode | whole sign-off run, run 068 |
| Flat timing on Liberty 0.1.4 | met | setup +0.312 ns, hold +0.030 ns; with both fills grounded +0.291 ns and +0.031 ns | `make flat-timing`, `make fill-timing`, run 068 |
| Engine setup with its fill, grounded, on Liberty 0.1.4 | no smaller than release 1.0's +0.175 ns (timed on 0.1.3) | pass: +0.207 ns (+0.259 ns without fill), hold +0.035 ns; +0.259 ns in run 065, +0.137 ns in run 064 | `make fill-timing`, runs 064, 065 and 068 |
| Engine utilization on Liberty 0.1.4 | 52% with 2 points of tolerance | pass: 53.6% in the frozen outline with one-row south and north margins (runs 065 and 068); 54.4% with 10 um margins (run 064) | floorplan check, runs 064, 065 and 068 |
| Power at the full-rate window | - | engine 83.72 mW, top with four engines 351.0 mW (typical) | whole sign-off runs, run 068 |
| Static drop at the full-rate window | engine 0.4%, top 1.2%; 2% for both at 1.25 times the power | engine 0.151% (VDD), 0.077% (VSS); top 0.670% (VDD_AZ), 0.384% (VSS), 0.117% (VDD_AO); both at 1.25 times: 0.147% VDD_AO, 1.026% VDD_AZ, 0.577% VSS | whole sign-off runs and `make combined-ir`, run 068 |
| Top antenna, strict deck | ratio at most 200, up to 220 tolerated | pass: no gate shape over 200 (run 068), with a diode beside every driven SRAM input; run 064 had 2 gate shapes at 250.4 inside a table SRAM, run 065 2 at 236.2 inside an engine store SRAM | `make antenna-strict-top`, runs 064, 065 and 068 |
| Resets and handover repairs | each new test fails on the earlier RTL and passes | pass: `slowoutput`, `heldoutput` (engine bench, 8, 16 and 32), `bist_swap`, `resend`, `last_group`, `ring_pending` (top bench) | CI on b8dbd92; whole sign-off runs, runs 064, 065 and 068 |
| Throughput | at most 68 cycles per range bin | 68 | bench `workload`, run 050 |
| Engine setup at 140 MHz, slow corner, RC max, 5% OCV | met | +0.175 ns | whole sign-off run, run 050 |
| Engine hold, fast corner, RC min | met | +0.032 ns | whole sign-off run, run 050 |
| Engine DRC, LVS, routing, antenna | clean | pass (DRC 590 rules, 0 markers; LVS 10 of 10) | whole sign-off run, run 050 |
| Engine DRC, the kit's extra rules | clean | pass: 862 rules, 0 markers, 2,121 s with four jobs, on the layout of run 048, equal in content to run 050's | extra-rules run of its own, run 048 |
| Engine equivalence to the RTL and the synthesized netlist | proved | pass, scan held as inserted | whole sign-off run, run 050 |
| Engine gate-level runs from random starts | every run passes | 24 of 24 | whole sign-off run, run 050 |
| Engine power at the workload | - | 6.85 mW (typical), averaged over the whole workload run, mostly a table load with the engines off | whole sign-off run, run 050 |
| Engine static drop, its own share | 0.4% | 0.013% (VDD), 0.008% (VSS) | whole sign-off run, run 050 |
| Engine utilization | 52% with 2 points of tolerance (specification 11.1) | 54.0% on the final layout (run 050); 53.99% with decap, fill and the fill sizing (floorplan check, run 058; sign-off figure, run 060) | floorplan check, runs 050 and 058 |
| Engine size | about 20,000 cells (estimate) | 53,377 cells routed, corrected in the specification | run 043 |
| Top setup, every mode, slow corner, RC max | met | +0.080 ns (func, engines_off, mbist; `u_merge.read_ptr[0]` to `u_merge.out_data[44]`); scan_shift +5.441 ns | whole sign-off run, run 050 |
| Top hold, fast corner, RC min | met | +0.032 ns | whole sign-off run, run 050 |
| Top slew, capacitance and fanout | within the library's limits | pass (37 of 37; worst slew 0.380 ns against 0.595) | whole sign-off run, run 050 |
| Top DRC | clean | pass: 590 rules, 0 markers; engines and SRAMs as black boxes | whole sign-off run, run 050 |
| Top DRC, the kit's extra rules | clean | pass: 862 rules, 0 markers, 4,451 s with four jobs | extra-rules run of its own, run 050 |
| Density, both levels, release 1.0 | no window over a maximum | none over a maximum; every minimum missed (no fill): engine, 12 minimum rules; top, 13 | density runs of their own on the layouts of run 050, runs 050 and 051 |
| Density, engine with decap and fill | every rule but TopMetal2's global minimum | only TM2.c missed: Activ 39.25%, GatPoly 22.61%, Metal1 41.83%, Metal2 36.61%, Metal3 37.47%, Metal4 42.46%, Metal5 53.24%, TopMetal1 40.26%; 1,504 s with three jobs (run 062), the same in run 060 | density runs of their own, runs 060 and 062; only TM2.c missed again in runs 064 (718 s), 065 (1,009 s) and 068 (817 s, on run 067's engine, equal to run 068's) |
| Density, top with decap and fill | every rule | pass: Activ 37.55%, GatPoly 21.46%, Metal1 40.20%, Metal2 37.17%, Metal3 37.77%, Metal4 41.27%, Metal5 49.54%, TopMetal1 41.42%, TopMetal2 41.25%; every window within its limits; 3,271 s with three jobs | density run of its own on the top of run 063 (runs 055, 064, 065 and 068 passed too, 1,190 s with two jobs in run 068) |
| Engine DRC, the kit's extra rules, with decap and fill | clean | pass: 862 rules, 0 markers, 3,848 s with two jobs beside `make signoff` on run 067's engine, equal to run 068's (4,297 s in run 065, 5,945 s in run 062, 3,154 s in run 060); run 055's fill failed M2Fil.a1 and M2Fil.b at 8 points, mended by narrower fill boxes | extra-rules runs of their own, runs 055, 060, 062, 065 and 067 |
| Top DRC, the kit's extra rules, with fill | clean | pass: 862 rules, 0 markers, 3,490 s with two jobs beside `make signoff` (run 068; 1,772 s with three jobs in run 065, the first with the narrower fill boxes); run 055's fill failed M2Fil.a1 and M2Fil.b at two points | extra-rules runs of their own, runs 053, 055, 065 and 068 |
| Top antenna, strict deck, with fill | ratio at most 200, up to 220 tolerated | pass: 2 gate shapes at 200.2, none over 220 | `make antenna-strict-top`, run 055 |
| Engine setup with its fill, grounded | no smaller than release 1.0's +0.175 ns | +0.247 ns (+0.326 ns without fill); hold +0.038 ns; no slew or capacitance miss | `make fill-timing`, run 062 |
| Flat setup and hold with both levels' fill, grounded | no smaller than release 1.0's +0.080 ns, hold met | setup +0.264 ns (+0.413 ns without fill), hold +0.036 ns, no slew or capacitance miss, on the top of run 062, which fails its antenna check (Status) | `make fill-timing`, run 062 |
| Decap capacitance | - | VDD_AZ 5.025 nF (1.256 nF per engine), VDD_AO 1.758 nF | `make decap-capacitance`, run 068 |
| Top routing, antenna, placement, macros, grid | clean | pass | whole sign-off run, run 050 |
| Top LVS | clean | pass, 11 of 11 (291,165 instances, 10,386 nets, 171 ports) | whole sign-off run, run 050 |
| Top gate-level runs, equivalence | every run passes, proved | 24 of 24, pass | whole sign-off run, run 050 |
| Top power at the workload | - | 39.4 mW, averaged as the engine's: the top's cells and SRAMs 12.0 mW and each engine at the 6.85 mW of its own run | whole sign-off run, run 050 |
| Mutants, full and control draw | 85% and 70% | top 93% (28 of 30) and 75%; engine 87% (26 of 30) and 95% with its own bench counted as an extra bench, and 80% (24 of 30) at a release, below | whole sign-off runs, run 050 |
| Line and branch coverage | 90% | top 98.5% and 98.3%; engine 100% and 100% | whole sign-off runs, run 050 |
| Antenna at the engines' edges, strict deck | ratio at most 200, up to 220 tolerated | pass: 4 gate shapes at 200.2 and 200.5 (Metal4), within the 220 tolerated | `make antenna-strict-top`, run 050 |
| Scan chains | 20, balanced within their level and domain | 1,330 or 1,331 flops per engine chain, 619 per top clk chain, 202 on the ring chain; all 20 shifted through on the final netlists, `az_switch_en` high through every shift and capture | `make scan-shift-top`, run 050 |
| BIST on all ten SRAMs, final netlist | passes | all ten tested and passed | `make bist-netlist`, run 050 |
| BIST guard cycles, final netlist | `A_MEN` and `A_BIST_MEN` low around each `A_BIST_EN` change | pass at all ten SRAMs, no miss; its bad input fails at SRAM 9 alone | `make bist-guard`, run 050 |
| Four-state power cycle, final netlist | no always-on flop unknown, processing resumes | pass | `make fourstate-netlist`, run 050 |
| Flat timing across the hierarchy | met | pass: setup +0.080 ns (slow), hold +0.032 ns (fast); into the engines +0.810 ns setup and +0.402 ns hold, out of them +0.514 ns and +0.118 ns | `make flat-timing`, run 050 |
| Static drop, both levels at 1.25 times the power | 2% | 0.113% VDD_AO, 0.085% VDD_AZ, 0.159% VSS (engine power from its own run) | `make combined-ir`, run 050 |
| Clamps and domains against the UPF | every engine output clamped, domains exact | 119 of 119 on the final top | UPF check, run 050 |
| Hand-off views read back | every view reads cleanly | every view of both levels read back, and the UPF check passes; each read-back fails on its bad input | `make handoff-check`, run 050 |
| Oscillator spurious-free range | better than 90 dBc | 95.9 dBc | `model/report.txt` |
| Outline | 1:1 to 1.3:1, the die area of specification 14.3 | 1.026 (3010.08 x 3088.68 um), die-area goal met at both levels | specification 14.3, run 050 |
| Southwest keep-out, 200 x 200 um | empty | empty | floorplan check, final layouts, run 050 |
| Channels between partitions | at most 40 um | 40 um | floorplan check, final layouts, run 050 |
| `make signoff` from a clean clone | about five hours | 1 hour 48 minutes (6,474 s), 25 of 25 steps passed (run 050); 2 hours 35 minutes (9,273 s), 28 of 28 steps passed (run 068), where the engine's build took 3,575 s, the top's 3,295 s and the last group, the strict antenna deck, 2,405 s (run 065: 4,026 s, 4,884 s and 2,811 s) | runs 050, 065 and 068 |

## Open items

* A core reset asserted within the setup time of the group count's own
  increment edge, or a ring reset within the setup time of the edge that
  samples a write's bit 39, can still leave a register between two values
  (review rows R36 and R37). The window is the flops' setup and hold time,
  and no simulation here places it.
* `signoff run --release` has not run on run 068's layouts.
* The top's two antenna ECO rounds skip repair_timing's buffer removal,
  which stopped run 067 with signal 11 after it could not build one net's
  buffered tree from the global route (RSZ-0075). The cause inside
  OpenROAD is not traced; the same round without the move ends clean
  (run 068).
* `signoff run --release` fails at the engine on its full mutant draw,
  24 of 30 against 26, and so at the top's `levels` check (run 050). The
  engine's own bench, which sign-off counts as an extra bench outside a
  release, brings the draw to 26 of 30. Of the six survivors with the top's
  bench alone, none changes anything at the top's ports that the
  specification or the interface rules on (run 011): four change no output,
  one breaks the bank handover only inside the engine, and one changes the
  BIST background that a fault-free SRAM passes either way. Three attempts
  are recorded in run 011 (new engine bench runs, the bank access check,
  and the top bench's handover check, which brought the control draw at a
  release from 16 to 17 of 20). A fourth, the engine's own bench as its
  design bench, is refused by the command for its bank access check, and
  catches 24 of 30 without it (run 051).
* Release 1.0's top setup margin is +0.080 ns at the slow corner, on a
  merge read path (`u_merge.read_ptr[0]` to `u_merge.out_data[44]`). The
  ECO of the release 1.1 candidates takes it to +0.466 ns (run 063).
* Release 1.0 carries no fill. Release 1.1, which adds it, is not made.
  Its engine passes sign-off (Status above, run 062): the sizing for the
  fill's load that keeps the engine under the floorplan check's 54% took
  four trials (runs 055 to 058). Its top fails only on one antenna net in
  run 062 (review row P21), which a fifth ECO round mends (commit 6c45ef8,
  run 063, built on run 062's stages); the tops of runs 064, 065 and 068,
  built with that round from a clean clone, pass the sign-off antenna check. The
  top's ECO rounds detoured some nets by up to 1 mm in the
  incremental global route (run 060); a full global route at the end of
  each round mends it (runs 061 and 062, review row P20), but the cause of
  the two gcells over capacity that draw the detours is not found. The
  top's fill with the narrower fill boxes of commit 5ac9468 passes the
  kit's extra rules on the layouts of runs 065 and 068.
* The last ECO round at each level judges slew and capacitance without
  the fill's 15% allowance (review row P18); `make fill-timing` fails on
  any such miss with the fill.
* The strict antenna deck passes with four gate shapes at 200.2 and 200.5,
  between the limit of 200 and the 220 that its use here tolerates (run
  050); the sign-off command's own antenna check passes on every net.
* In release 1.0 the engine stands at 54.0% utilization, inside the
  floorplan check's 2 points but at their edge (specification 11.1), and
  its 53,377 cells are above the 40,000 that the limits name; the engine
  of run 062 stands at 53.99%.
* The top's LEF closes TopMetal2 over the whole outline (crossing between
  straps needs the DEF or GDS), and no chip-level timing run has read the
  top's views. The hand-off SDC files name one reference register a clock
  for all corners, a few picoseconds apart from sign-off's choice at the
  port paths, and the Liberty views list the supply pins as plain inputs.
* The four-state benches' board model holds power good for 400 ns after
  the switch opens, so a short drop of the switch would not show there; the
  netlist scan run drops power good at once.
* The top's incremental global route stopped once in hold repair with an
  edge usage wrapped below zero (GRT-0228); the top now routes whole after
  repair, and the stop was not traced to a net (run 043).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's checks, the engine bench at
`FFT_LENGTH` 8, 16 and 32, the engine and top flows through global placement
with their stage checks, the early constraint checks of both levels, the
power-intent check, the four-state simulation of the elaborated RTL, the
status snapshot against a core reset and the floorplan check. The
power-intent check, the four-state simulation and the snapshot run also
run on a bad input each, on which they must fail. On this 15-core machine
`make ci` took 18 to 19 minutes in CI on commits 083f0c2 and 7e950e7, most
of it in the mutant runs, 27 to 28 minutes on commits 18cacb0 and cd599a6
at a lower priority beside `make signoff`, 13 minutes on commit ba4b00c
beside two DRC runs, 12 minutes on commit cf84e59 beside density, DRC
and release runs, 11 minutes on commit 7906e14, 26 minutes on commit b8dbd92 beside an
engine build, 15 minutes on commit d09b941 beside an engine build and
density and DRC runs, 14 minutes on commit b4730b8 beside an engine
build and a DRC run, and 15 minutes on commit 955c3af beside a DRC run
(15 of 15 steps passed each time).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each, checks every final netlist and layout with the
project's own scripts, each with its bad input, and writes and reads back
the hand-off views. It runs outside CI, in three groups whose steps run
side by side:

1. the engine to its GDS (14 threads, nothing beside it);
2. the engine's whole sign-off run (six jobs) beside the engine's views and
   the top's build to its GDS (8 threads);
3. the strict antenna deck on the top's GDS, the longest check, beside
   everything else that reads the final top: its whole sign-off run (four
   jobs) followed by the combined drop and flat timing, its views and the
   hand-off read-back, the scan, BIST, BIST guard and four-state
   simulations of the final netlists, and the floorplan and power-intent
   checks.

`make signoff SIGNOFF_RECORD=--record` writes the runs' figures into
`runs/signoff.csv`, as a release candidate does.

The sign-off configurations leave out the kit's extra DRC rules, as a
release of over 10,000 cells does. `make drc-extra` runs them on the same
layouts afterwards, each level in a run of its own, and `make density` runs
the kit's density rules. Other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make synth-engine`, `place-engine`, `cts-engine`, `route-engine`, `final-engine` | engine synthesis, placement, clock tree, detailed route, and ECO, final database and GDS |
| `make abstract-engine` | the engine's LEF and its Liberty views, one corner per session |
| `make synth-top`, `place-top`, `cts-top`, `route-top`, `final-top` | the same stages of the top, whose ECO takes four rounds |
| `make abstract-top` | the top's LEF (keep-out left open) and its Liberty views, one corner per session |
| `make handoff`, `handoff-check`, `handoff-check-bad` | every hand-off view of both levels (GDS, LEF, Liberty, netlists with and without supply pins, SPEF, SDC per mode, UPF), their read-back, and each read-back seen to fail on a bad input |
| `make signoff-engine`, `signoff-top` | the sign-off command's whole run of one level |
| `make drc-extra`, `density` | the kit's extra DRC rules and its density rules on the final layouts, in runs of their own |
| `make ir-top` | static drop of the top grid with estimated engine power |
| `make floorplan-check`, `floorplan-check-bad` | the floorplan and scan targets, and the check seen to fail on a bad floorplan |
| `make scan-shift-engine`, `scan-shift-top`, `scan-shift-bad`, `scan-shift-switch-bad` | scan shift through every chain of the final netlists, with the board's switch held on through scan, and two bad inputs |
| `make bist-netlist`, `bist-netlist-bad` | BIST on all ten SRAMs in the final netlists |
| `make bist-guard`, `bist-guard-bad` | `A_MEN` and `A_BIST_MEN` low at every SRAM around each `A_BIST_EN` change, in the final netlists |
| `make fourstate-netlist`, `fourstate-netlist-bad` | four-state simulation of the final netlists through power cycles |
| `make flat-timing`, `flat-timing-bad` | flat timing across the hierarchy in sta, every top mode, slow and fast |
| `make combined-ir`, `combined-ir-bad` | the drop of both levels added, at 1.25 times the workload's power |
| `make check-upf`, `check-upf-bad` | clamps and domains against the UPF |
| `make antenna-strict-top`, `antenna-strict-bad` | the kit's antenna deck, counting a diode only where the metal so far reaches it, on the top's GDS with the engines |
| `make fourstate-rtl`, `fourstate-bad` | the four-state simulation of the elaborated RTL |
| `make snapshot-reset`, `snapshot-reset-bad` | status captures corrupted as a core reset at the capture edge would leave them, with `NEXT_GROUP` read over the ring |
| `make pictures` | the layout pictures in `runs/` |
| `DETOUR_DB=DB openroad -exit scripts/route_detours.tcl` | a report of the signal nets whose route guides reach over 200 um (`DETOUR_UM`) beyond their pins |
| `make model-check`, `model-report`, `cases` | the model's checks, its SFDR report and the bench cases |
| `make bench-engine` | the engine bench at `FFT_LENGTH` 8, 16 and 32 |

`build/` is a link to a folder outside the checkout, made by hand (CI makes
its own). Each stage depends on its sources through checksums kept under
`build/stamps`, so a new checkout rebuilds only what its changes touch. The
sign-off command writes its results under `build/signoff`.

## Tools

The project needs the tools below, installed on the build machine, and
nothing else outside the repository.

* `signoff`, the project's sign-off command, configured in `signoff/`
* OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT`)
* Yosys with its built-in SystemVerilog reader, Verilator and Icarus Verilog
* KLayout
* Python 3 with NumPy, and docutils for the documents
