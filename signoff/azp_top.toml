# ------------------------------------------------------------------------------
# azp_top.toml: sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/azp_top.limits.toml"
design  = "designs/azp_top.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/azp_top/base/1_2_yosys.v"
odb   = "build/azp_top/3_3_place.odb"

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
