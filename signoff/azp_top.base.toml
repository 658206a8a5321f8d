# ------------------------------------------------------------------------------
# azp_top.base.toml: checks and files of the top level
# ------------------------------------------------------------------------------

include = "signoff/azp_top.limits.toml"
design  = "designs/azp_top.json"

# Every tool's time-out is multiplied by this: the top's layout holds the
# four engines flat, so its DRC runs on about five times the engine's shapes.
patience = 8

[files]
synth = "build/orfs/results/ihp-sg13g2/azp_top/base/1_2_yosys.v"
odb   = "build/azp_top/6_final.odb"
gds   = "build/azp_top/6_final.gds"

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
sdc  = ["constraints/azp_top.func.sdc", "constraints/azp_top.environment.sdc", "constraints/azp_top.ports.sdc"]

[[mode]]
name = "engines_off"
sdc  = ["constraints/azp_top.engines_off.sdc", "constraints/azp_top.environment.sdc", "constraints/azp_top.ports.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/azp_top.scan_shift.sdc", "constraints/azp_top.environment.sdc", "constraints/azp_top.ports.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/azp_top.mbist.sdc", "constraints/azp_top.environment.sdc", "constraints/azp_top.ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "azp_engine"
lef  = "build/azp_engine/views/azp_engine.lef"
gds  = "build/azp_engine/6_final.gds"
lib  = { slow = "build/azp_engine/views/azp_engine_slow.lib", typical = "build/azp_engine/views/azp_engine_typ.lib", fast = "build/azp_engine/views/azp_engine_fast.lib" }

# Budgets of the ports in the modes that the locked limits leave open: scan
# ports outside scan shift at the west edge's figure, and the functional ports
# during scan shift at the figures of their own modes.
[[timing.port]]
name       = "scan_in*"
modes      = ["func", "engines_off", "mbist"]
input_ns   = [0.0, 2.9]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "engines_off", "mbist"]
output_ns  = [0.0, 2.9]

[[timing.port]]
name       = "in_*"
modes      = ["scan_shift"]
input_ns   = [0.0, 2.9]
output_ns  = [0.0, 2.9]

[[timing.port]]
name       = "out_*"
modes      = ["scan_shift"]
input_ns   = [0.0, 3.6]
output_ns  = [0.0, 3.6]
load_ff    = 25

[[timing.port]]
name       = "az_switch_en"
modes      = ["scan_shift"]
output_ns  = [0.0, 3.6]
load_ff    = 25

[[timing.port]]
name       = "ring_*"
modes      = ["scan_shift"]
input_ns   = [0.0, 18.0]
output_ns  = [0.0, 18.0]

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["az_power_good"]
to = ["u_power_seq.u_sync_power_good.stage1"]
reason = "power good comes from the board at any time"

[[crossing]]
scheme = "other"
from = ["az_power_good"]
to = ["u_power_seq.loss_flag"]
reason = "a low power good sets the loss flag asynchronously so that the clamps close before the synchronizer has seen it; the flag is read back through a synchronizer and cleared only in RESET"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.acknowledge", "u_ring_crossing.request", "u_ring_crossing.status_acknowledge", "u_ring_crossing.status_request", "u_ring_crossing.ring_alive"]
reason = "four-phase request and acknowledge of the command and status handshakes, and the ring domain's out-of-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring.table_high", "u_ring.table_low", "u_ring.first_group", "u_ring.detect_shift", "u_ring.count_m1", "u_ring.command"]
to = ["u_ring_crossing.table_word", "u_ring_crossing.first_group", "u_ring_crossing.detect_shift", "u_ring_crossing.count_m1", "u_ring_crossing.command"]
reason = "ring registers held while the command request is pending; the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.status_snapshot", "u_ring_crossing.next_group_snapshot"]
to = ["u_ring_crossing.ring_status", "u_ring_crossing.progress_previous", "u_ring_crossing.ring_next_group", "u_ring_crossing.u_gate_next_group.u_cell.GATE"]
reason = "status snapshot held while the status request is pending; the ring side captures it, and gates the next-group copy on it, when the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset_sync_full_core.stage1", "u_reset_sync_full_core.stage2", "u_reset_sync_full_ring.stage1", "u_reset_sync_full_ring.stage2"]
reason = "full reset, both resets asserted together as at power-on, asserted asynchronously and released through a synchronizer in each clock domain"
