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

![Routed engine partition, run 040](runs/azp_engine_routed.png)

The picture shows the routed engine of run 040: the two store SRAMs along
the north edge with their supply straps, and the Metal3 and Metal4 signal
wiring over the standard cells below them. The routed top of run 040 is in
`runs/azp_top_routed.png`: the four engines under their TopMetal2 straps and
the spine with one parameter table below each engine column.

The specification, interface, integration notes and review table are in
`doc/`. Each run that decided something has a record in `runs/`, and
`runs/runs.csv` lists every run's figures.

## Status

The RTL is frozen at commit 59f942d (specification 14.3). Both levels were
rebuilt from a clean build folder with the flow at commit fb8e447 (run 040),
and the figures below come from that build unless a row names another run.
The engine's come from its whole sign-off run (run 040, project files at
commit fb8e447), the top's from its whole sign-off run on the same layout
(run 041, project files at commit be01f34), and those of the project's own
checks from run 040. The top's hand-off views (LEF and a Liberty view per
corner) were first written from that layout in run 042. The CI figure is
from commits fb8e447, be01f34, 285a41a and f108197.

Neither level is signed off. The engine's whole sign-off run ended
`SIGNOFF OPEN`: every check passed, DRC with the kit's extra rules
included, except its full mutant draw, which stands open in
`signoff/pending`. The top's whole run ended `SIGNOFF OPEN azp_top` with 29
checks passed, DRC with the extra rules (0 markers, 11,431 s) and LVS (11 of
11) among them; its one open check is `levels`, which reads the engine's
OPEN verdict. Neither run checked the kit's density rules, since neither
level carries metal fill.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at most 68 cycles per range bin | 68 | bench `workload` |
| Engine setup at 140 MHz, slow corner, RC max, 5% OCV | met | +0.175 ns (func and mbist) | whole sign-off run, run 040 |
| Engine hold, fast corner, RC min | met | +0.032 ns | whole sign-off run, run 040 |
| Engine DRC, LVS, routing, antenna | clean | pass (DRC 3 of 3 with the extra rules, 5,709 s) | whole sign-off run, run 040 |
| Engine equivalence to the RTL and the synthesized netlist | proved | pass, scan held as inserted | whole sign-off run, run 040 |
| Engine gate-level runs from random starts | every run passes | 24 of 24 | whole sign-off run, run 040 |
| Engine power at the workload | - | 6.85 mW (typical) | whole sign-off run, run 040 |
| Engine static drop, its own share | 0.4% | 0.013% (VDD), 0.008% (VSS) | whole sign-off run, run 040 |
| Engine utilization | 52% | 54.0% on the final layout | floorplan check, run 040 |
| Engine size | about 20,000 cells (estimate) | 53,377 cells routed, corrected in the specification | run 034 |
| Top setup, every mode, slow corner, RC max | met | +0.053 ns (func, engines_off, mbist); scan_shift +5.535 ns | whole sign-off run, run 041 |
| Top hold, fast corner, RC min | met | +0.031 ns | whole sign-off run, run 041 |
| Top slew, capacitance and fanout | within the library's limits | pass (37 of 37) | whole sign-off run, run 041 |
| Top DRC | clean | pass: 862 rules with the extra rules, 0 markers, 11,431 s; engines and SRAMs as black boxes; density rules not run (no metal fill) | whole sign-off run, run 041 |
| Top routing, antenna, placement, macros, grid | clean | pass | whole sign-off run, run 041 |
| Top LVS | clean | pass, 11 of 11 (289,973 instances, 10,635 nets, 188 ports) | whole sign-off run, run 041 |
| Top gate-level runs, equivalence, mutants, coverage | every run passes, proved, 85% and 70%, 90% | 24 of 24, pass, 93% and 75%, 98.5% lines and 98.3% branches | whole sign-off run, run 041 |
| Top power at the workload | - | 39.5 mW: the top's cells 12.1 mW and each engine at the 6.85 mW of its own run | whole sign-off run, run 041 |
| Antenna at the engines' edges, strict deck | ratio at most 200 | pass: no gate over 220; four gate shapes at 200.2 and 200.5 (Metal4), within the 220 that the check allows (on the top of run 039, before the abstract's gate areas: engine 2's `param_word[24]` input at 1,315) | `make antenna-strict-top`, runs 039 and 040 |
| Oscillator spurious-free range | better than 90 dBc | 95.9 dBc | `model/report.txt` |
| Outline aspect | 1:1 to 1.3:1 | 1.026 (3010.08 x 3088.68 um) | specification 14.3 |
| Southwest keep-out, 200 x 200 um | empty | empty | floorplan check, final layouts, run 040 |
| Channels between partitions | at most 40 um | 40 um | floorplan check, final layouts, run 040 |
| Mutants, full and control draw | 85% and 70% | top 93% and 75%; engine 83% (25 of 30, in `signoff/pending`) and 95% | whole sign-off runs, runs 040 (engine) and 041 (top) |
| Line and branch coverage | 90% | top 98.5% and 98.3%; engine 100% and 100% | whole sign-off runs, runs 040 (engine) and 041 (top) |
| Scan chains | 20, balanced within their level and domain | 1,330 or 1,331 flops per engine chain, 619 per top clk chain, 202 on the ring chain; all 20 shifted through on the final netlists | `make scan-shift-top`, run 040 |
| BIST on all ten SRAMs, final netlist | passes | all ten tested and passed | `make bist-netlist`, run 040 |
| Four-state power cycle, final netlist | no always-on flop unknown, processing resumes | pass | `make fourstate-netlist`, run 040 |
| Flat timing across the hierarchy | met | pass: setup +0.053 ns (slow), hold +0.031 ns (fast); into the engines +0.088 ns setup and +0.403 ns hold, out of them +0.452 ns and +0.114 ns | `make flat-timing`, run 040 |
| Static drop, both levels at 1.25 times the power | 2% | 0.109% VDD_AO, 0.085% VDD_AZ, 0.154% VSS (engine power from its own run) | `make combined-ir`, runs 040 and 041 |
| Clamps and domains against the UPF | every engine output clamped, domains exact | 119 of 119 on the final top | UPF check, run 040 |

## Open items

* The engine's full mutant draw catches 25 of 30 against the 26 that the
  limits ask. No input sequence that a user of the engine may apply changes
  an output under any of the five survivors (run 011), so no test can catch
  them, and the row stays in `signoff/pending`. With it the engine's run is
  OPEN, and so is the top's levels check.
* The kit's density rules have not been run at either level: neither
  level carries metal fill, and the sign-off configurations leave the
  density check off, so both runs note "density was not checked". Fill and
  its density check remain to be done, at this level or in the chip.
* The top's setup margin is +0.053 ns at the slow corner, on the read path
  of a parameter-table SRAM (`A_DOUT[55]` to its capture register): the
  SRAM's 5.45 ns clock-to-output, and an SRAM clock that arrives 0.64 ns
  after its capture register's once reconvergence pessimism is taken off
  (`make flat-timing`, run 040; the same figure in the whole run, run 041).
* The engine's Liberty views, on which the top was built, were written
  from the final engine with the parasitics of its second ECO round, whose
  names for seven input buffers of `param_word` (bits 24 to 26, 49 and 52
  to 54) carry unescaped brackets. The timing model's reader matched
  neither their pins nor their nets (48 warnings a corner), so those 14
  nets are only partly annotated in the views. Sign-off extracts the final
  database itself, and flat timing reads that extraction with no such
  warning, so neither is affected; flat timing
  puts the worst path into the engines at +0.088 ns of setup and +0.403 ns
  of hold (run 040). The views should read parasitics extracted after the
  final stage's renaming, at the next rebuild of both levels.
* The top's LEF closes every layer over its outline but the keep-out, so a
  chip router cannot cross the block on TopMetal2 between its straps.
* The engine is more than twice the planned 20,000 cells, and above the
  40,000 that the limits name; the specification gives the measured size and
  its cause.
* `make ci` takes 18 to 20 minutes, most of it in the mutant runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's checks, the engine bench at
`FFT_LENGTH` 8, 16 and 32, the engine and top flows through global placement
with their stage checks, the early constraint checks of both levels, the
power-intent check, the four-state simulation of the elaborated RTL and the
floorplan check. The power-intent check and the four-state simulation also
run on a bad input each, on which they must fail. On this 15-core machine
`make ci` took 18 to 20 minutes in CI (commits fb8e447, be01f34, 285a41a
and f108197), most of it in the mutant runs.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each, the engine first, writes the top's hand-off
views, and then runs the project's own checks on the final data, each with
its bad input. It runs outside CI and
takes several hours: in run 040 the engine took 2 hours 18 minutes to its
GDS (with CI beside it), the engine's whole run 1 hour 38 minutes, and the
top 1 hour 16 minutes to its GDS beside that run; the top's whole run took
3 hours 10 minutes (run 041, with ten jobs; `make signoff` gives it four), nearly all of it in the DRC's
latch-up and other extra rules. Other targets are listed in the following
table.

| Target | What it does |
|---|---|
| `make synth-engine`, `place-engine`, `cts-engine`, `route-engine`, `final-engine` | engine synthesis, placement, clock tree, detailed route, and ECO, final database and GDS |
| `make abstract-engine` | the engine's LEF and its Liberty views, one corner per session |
| `make abstract-top` | the top's hand-off LEF (keep-out left open) and its Liberty views, one corner per session |
| `make synth-top`, `place-top`, `cts-top`, `route-top`, `final-top` | the same stages of the top, whose ECO takes two rounds |
| `make ir-top` | static drop of the top grid with estimated engine power |
| `make floorplan-check`, `floorplan-check-bad` | the floorplan and scan targets, and the check seen to fail on a bad floorplan |
| `make scan-shift-engine`, `scan-shift-top`, `scan-shift-bad` | scan shift through every chain of the final netlists |
| `make bist-netlist`, `bist-netlist-bad` | BIST on all ten SRAMs in the final netlists |
| `make fourstate-netlist`, `fourstate-netlist-bad` | four-state simulation of the final netlists through power cycles |
| `make flat-timing`, `flat-timing-bad` | flat timing across the hierarchy in sta, every top mode, slow and fast |
| `make combined-ir`, `combined-ir-bad` | the drop of both levels added, at 1.25 times the workload's power |
| `make check-upf`, `check-upf-bad` | clamps and domains against the UPF |
| `make antenna-strict-top`, `antenna-strict-bad` | the kit's antenna deck, counting a diode only where the metal so far reaches it, on the top's GDS with the engines |
| `make fourstate-rtl`, `fourstate-bad` | the four-state simulation of the elaborated RTL |
| `make pictures` | the layout pictures in `runs/` |
| `make model-check`, `model-report`, `cases` | the model's checks, its SFDR report and the bench cases |
| `make bench-engine` | the engine bench at `FFT_LENGTH` 8, 16 and 32 |

`build/` is a link to a folder outside the checkout, made by hand (CI makes
its own). The sign-off command writes its results under `build/signoff`.

## Tools

The project needs the tools below, installed on the build machine, and
nothing else outside the repository.

* `signoff`, the project's sign-off command, configured in `signoff/`
* OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit (`$PDK_ROOT`)
* Yosys with its built-in SystemVerilog reader, Verilator and Icarus Verilog
* KLayout
* Python 3 with NumPy, and docutils for the documents
