# ------------------------------------------------------------------------------
# azp_engine.base.toml: checks and files of the engine partition
# ------------------------------------------------------------------------------

include = "signoff/azp_engine.limits.toml"
design  = "designs/azp_engine.json"

# Every tool's time-out is multiplied by this: single DRC jobs took over
# 75 minutes in the engine's whole run.
patience = 3

[files]
synth = "build/orfs/results/ihp-sg13g2/azp_engine/fft16/1_2_yosys.v"
odb   = "build/azp_engine/6_final.odb"
gds   = "build/azp_engine/6_final.gds"

# Scan is stitched after synthesis. Functional mode holds the test controls
# low, and the chains' ports are compared in no mode.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ==============================================================================
# Corners
# ==============================================================================

# The kit's standard-cell Liberty (revision 0.1.4), which the flow also reads,
# in place of the older copy in the flow's platform
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Power at the full-rate window of the workload run, where every engine
# streams, and not averaged over its table load with the engines off
[power]
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"

[[mode]]
name = "func"
sdc  = ["constraints/azp_engine.func.sdc", "constraints/azp_engine.environment.sdc", "constraints/azp_engine.ports.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/azp_engine.scan_shift.sdc", "constraints/azp_engine.environment.sdc", "constraints/azp_engine.ports.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/azp_engine.mbist.sdc", "constraints/azp_engine.environment.sdc", "constraints/azp_engine.ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Engine boundary: the top takes 60% of the period on every port.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Used only by the top-level bench that tests the engine where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Engine bench on its own: bank handover, line spacing and BIST patterns
[[extra_bench]]
top      = "azp_engine_tb"
files    = [
  "rtl/lib/azp_clock_gate.sv",
  "rtl/lib/azp_reset_sync.sv",
  "rtl/lib/azp_sram_256x32.sv",
  "rtl/lib/azp_sync.sv",
  "rtl/engine/azp_engine_pkg.sv",
  "rtl/engine/azp_bin_reader.sv",
  "rtl/engine/azp_bist_collar.sv",
  "rtl/engine/azp_complex_multiplier.sv",
  "rtl/engine/azp_correction.sv",
  "rtl/engine/azp_deramp.sv",
  "rtl/engine/azp_detect.sv",
  "rtl/engine/azp_engine.sv",
  "rtl/engine/azp_fft.sv",
  "rtl/engine/azp_input_stage.sv",
  "rtl/engine/azp_oscillator.sv",
  "rtl/engine/azp_overlap_buffer.sv",
  "rtl/engine/azp_phase_lookup.sv",
  "rtl/engine/azp_reorder.sv",
  "rtl/engine/azp_serial_oscillator.sv",
  "rtl/engine/azp_store.sv",
  "tb/engine/azp_engine_tb.sv",
]
plusargs = ["+test=fullrate", "+test=stalls", "+test=bist", "+test=burst", "+test=spaced", "+test=handover", "+test=slowoutput", "+test=heldoutput"]
