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

![Placed top level, run 013](runs/azp_top_placed.png)

The picture shows the top level placed in run 013: the four engine
partitions in a 2 x 2 array, the spine between them with the parameter SRAMs,
the west band and the supply straps.

The specification, interface, integration notes and review table are in
`doc/`. Each run that decided something has a record in `runs/`.

## Targets and measured results

The design is not signed off. Both levels have been placed, scan-stitched
and given clock trees, and the engine has been globally routed. No detailed
route, GDS or whole sign-off run exists yet. The placement figures come from
the RTL of commit e598447 (run 013), the later stages from commit 9e2f33d
(run 017). Commit 59f942d then took the merge's output registers off their
clock gates, which the runs predate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 68 cycles per range bin | 68 | bench `workload`, commit e598447 |
| Setup at 140 MHz, slow corner, 5% OCV | met at sign-off; within 0.36 ns at placement | engine +0.052 ns, top +0.009 ns at placement | run 013 |
| Setup and hold after the clock tree | met at sign-off | engine +0.158 ns and +0.030 ns; top -1.839 ns and +0.027 ns | run 017 |
| Engine at global route | no overflow, timing met | no overflow; setup -0.099 ns (slow), hold +0.031 ns (fast) | run 017 |
| Oscillator spurious-free range | better than 90 dBc | 95.9 dBc | `model/report.txt` |
| Engine utilization | 52% | 50.2% placed | run 013 |
| Outline aspect | 1:1 to 1.3:1 | 1.026 (3010.08 x 3088.68 um) | run 013 |
| Southwest keep-out, 200 x 200 um | empty | empty | floorplan check, run 013 |
| Channels between partitions | at most 40 um | 40 um | run 013 |
| Static drop, top share per rail | 1.2% | VDD_AZ 0.39%, VDD_AO 0.26%, VSS 1.11% (estimated power) | run 013 |
| Static drop, both levels at 1.25 times the power | 2% | not analysed | |
| Engine size | about 20,000 cells (estimate) | 45,857 cells, corrected in the specification | run 010 |
| Top size | about 12,000 cells (estimate) | 7,553 cells placed | run 013 |
| Mutants, full and control draw | 85% and 70% | top 93% and 75% (85% in run 011); engine 83% (25 of 30, listed in `signoff/pending`) and 95% | run 011, and a rerun on 59f942d |
| Line and branch coverage | 90% | top 98.5% and 98.2%, engine 100% and 100% | run 011 |
| Scan chains | 20, balanced within 10% | 20: 1,330 or 1,331 flops per engine chain, 619 per top clk chain, 202 on the ring chain | run 017 |
| BIST on all ten SRAMs, final netlist | passes | passes on RTL (bench `bist`); netlist not run | |
| Four-state power cycle, final netlist | no always-on flop unknown | 2,059 always-on flops known through power cycles and a power-good loss, on the elaborated RTL; netlist not run | run 031 |
| Clamps and domains against the UPF | every engine output clamped, domains exact | 119 of 119 items on the synthesized top | run 031 |
| Clock-domain crossings | every crossing listed and of a known scheme | engine 4 of 4, top 13 of 13 on the placed databases of run 013 | run 032 |
| Gate-level simulation from random starts | every bench run passes | failed on the engine netlist before the reset fix of 9e2f33d; not repeated | run 032 |
| DRC and LVS | clean | not run | |

## Open items

* The top's global route overflows where nets cross the row of parameter
  tables in the middle of the spine (run 016); the tables need vertical
  channels, which changes the floorplan of the specification.
* The top's worst path after the tree, from `out_ready` into the merge's
  output clock gates (-1.84 ns, run 017), was removed from the RTL in commit
  59f942d and has not been rebuilt. `scan_out[12]` to `[14]` miss their
  functional budget by up to 0.11 ns.
* The engine's detailed route was stopped in its third iteration with 6,020
  violations, mostly on Metal2 (run 016); routing, antenna repair, fill and
  GDS at both levels, and the whole sign-off run at each level, are not done.
* The scan shift simulation, the four-state simulation and BIST on the final
  netlists, the gate-level runs after the reset fix, flat timing across the
  hierarchy, and the combined drop at 1.25 times the workload's power.
* The engine's own drop analysis (its 0.4% share). The top's VDD_AZ and VSS
  figures draw each engine's current at one node and rest on estimated
  power until a routed run gives the workload's power.
* The engine's full mutant draw catches 25 of 30 since commit 9e2f33d; the
  five survivors change no port, and the row in `signoff/pending` gives each
  reason.
* The engine is more than twice the planned 20,000 cells, and above the
  40,000 that the limits name; the specification gives the measured size and
  its cause.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's checks, the engine bench at
`FFT_LENGTH` 8, 16 and 32, the engine and top flows through global placement
with their stage checks, the early constraint checks of both levels, the
power-intent check, the four-state simulation and the floorplan check. The
power-intent check and the four-state simulation also run on a bad input
each, on which they must fail; the floorplan check's bad input is
`make floorplan-check-bad`, which needs the full placement. On this 15-core
machine `make ci` takes about 31 minutes, most of it in the mutant runs.
Other targets are listed in the following table.

| Target | What it does |
|---|---|
| `make synth-engine`, `place-engine`, `abstract-engine` | engine synthesis, placement and its views for the top |
| `make synth-top`, `place-top`, `ir-top` | top synthesis, placement and static drop |
| `make floorplan-check`, `floorplan-check-bad` | the floorplan and scan targets, and the check seen to fail on a bad floorplan |
| `make pictures` | the layout pictures in `runs/` |
| `make model-check`, `model-report`, `cases` | the model's checks, its SFDR report and the bench cases |
| `make bench-engine` | the engine bench at `FFT_LENGTH` 8, 16 and 32 |
| `make signoff-function` | the sign-off command's function checks at both levels |
| `make check-upf`, `check-upf-bad` | clamps and domains against the UPF, and the bad-input case |
| `make fourstate-rtl`, `fourstate-bad` | the four-state simulation, and the bad-input case |

`build/` is a link to a folder outside the checkout, made by hand (CI makes
its own).

## Tools

The project needs the tools below, installed on the build machine, and
nothing else outside the repository.

* `signoff`, the project's sign-off command, configured in `signoff/`
* OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT`)
* Yosys with its built-in SystemVerilog reader, Verilator and Icarus Verilog
* KLayout
* Python 3 with NumPy, and docutils for the documents
