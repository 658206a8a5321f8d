# ------------------------------------------------------------------------------
# Makefile: AZP implementation flow
# ------------------------------------------------------------------------------

BUILD      ?= build
THREADS    ?= 8
FFT_LENGTH ?= 16

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT BUILD
export TMPDIR = /tmp
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ==============================================================================
# Design files
# ==============================================================================

json_files = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

ENGINE_FILES ?= $(if $(wildcard designs/azp_engine.json),$(call json_files,designs/azp_engine.json),$(abspath $(wildcard rtl/lib/*.sv rtl/engine/*.sv)))
TOP_FILES    ?= $(if $(wildcard designs/azp_top.json),$(call json_files,designs/azp_top.json),$(abspath $(wildcard rtl/*/*.sv)))
export ENGINE_FILES TOP_FILES FFT_LENGTH

# ==============================================================================
# Source stamps
# ==============================================================================

# Stages depend on their sources through stamps that change only with the
# sources' content, so a new checkout rebuilds only what its changes touch.
# A source whose content is unchanged takes its stamp's date, so that make -n
# shows only real work.
STAMP_DIR = $(abspath $(BUILD))/stamps
src = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(patsubst $(CURDIR)/%,%,$(abspath $(1)))))

$(STAMP_DIR)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2> /dev/null && touch -r $@ $< || md5sum $< > $@

# ==============================================================================
# Platform copy
# ==============================================================================

PLATFORM_DIR := $(abspath $(BUILD))/platform/ihp-sg13g2
export PLATFORM_DIR

PLATFORM_STAMP = $(PLATFORM_DIR)/.made

# The kit's ORFS platform is copied at run time, and only its tracks and
# global-route adjustments are replaced. Its standard-cell Liberty files are
# an older revision (0.1.3) than the kit's own (0.1.4), which time the same
# paths slower, so the copy takes the kit's files, as sign-off does.
KIT_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

$(PLATFORM_STAMP): $(call src,flow/platform/make_tracks.tcl) $(call src,flow/platform/fastroute.tcl)
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(dir $(PLATFORM_DIR))
	cp -r $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM_DIR)
	cp flow/platform/make_tracks.tcl flow/platform/fastroute.tcl $(PLATFORM_DIR)/
	cp $(KIT_STDCELL_LIB)/sg13g2_stdcell_*.lib $(PLATFORM_DIR)/lib/
	grep -q 'Revision: 0.1.4 ' $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	touch $@

.PHONY: platform
platform: $(PLATFORM_STAMP)

# ==============================================================================
# Corners
# ==============================================================================

SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_SLOW  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs     = $(foreach cell,$(1),$(SRAM_DIR)/lib/$(cell)_$(2).lib)

ENGINE_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SRAM    = RM_IHPSG13_1P_256x64_c2_bm_bist

# ==============================================================================
# Tools
# ==============================================================================

ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)
OPENROAD  = openroad -no_init -no_splash -threads $(THREADS) -exit

# placement settings
REPAIR_ITERATIONS ?= 100
export REPAIR_ITERATIONS

# clock tree settings
# The kit's fanout limit of 8 binds the tree's leaves as well.
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE     ?= 100
HOLD_MARGIN          ?= 0.03
# Setup reads about 0.7 ns worse on global-route parasitics than on the
# placement estimate, so repair after the tree works to a margin.
CTS_SETUP_MARGIN     ?= 0.4
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE HOLD_MARGIN CTS_SETUP_MARGIN

# global route settings
GRT_REPAIR_ITERATIONS ?= 500
export GRT_REPAIR_ITERATIONS

# Each own stage runs in a session of its own and keeps its log.
# $(1) environment, $(2) script, $(3) log
run_stage = mkdir -p $(dir $(3)) && $(1) $(OPENROAD) $(2) 2>&1 | tee $(3)

# ==============================================================================
# Engine
# ==============================================================================

ENGINE_DIR   = $(abspath $(BUILD))/azp_engine

# The engine's stages to its final database run alone at the start of make
# signoff, so they take 14 of the machine's 15 cores; its detailed route took
# 1 h 45 min at 8 threads (run 043). The count is pinned, since the router
# repeats exactly only at a fixed count.
ENGINE_THREADS ?= 14
$(ENGINE_DIR)/%.odb: THREADS = $(ENGINE_THREADS)
ENGINE_SYNTH = $(ORFS_WORK)/results/ihp-sg13g2/azp_engine/fft$(FFT_LENGTH)/1_synth.odb
ENGINE_SDC   = constraints/azp_engine.func.sdc constraints/azp_engine.environment.sdc constraints/azp_engine.ports.sdc
ENGINE_VIEWS = $(ENGINE_DIR)/views
ENGINE_LEF   = $(ENGINE_VIEWS)/azp_engine.lef
MODEL_SDC    = constraints/azp_engine.func.sdc constraints/azp_engine.ports.sdc
export ENGINE_VIEWS ENGINE_LEF

# floorplan settings
# The outline was sized at RTL freeze from the synthesized cells, scan counted
# flop by flop, and 8% for repair and the tree. On Liberty 0.1.4 they added
# 13.6% (run 064), so the core takes more of the frozen outline: the south
# and north margins are one row. The floorplan check at global placement
# still allows the 8% of the plan.
ENGINE_UTILIZATION   ?= 52
ENGINE_UTIL_TOL      ?= 2
REPAIR_GROWTH        ?= 1.08
ENGINE_DIE           ?= 1360.00 1285.20
ENGINE_CORE_MARGIN_X ?= 10
ENGINE_CORE_MARGIN_Y ?= 3.78
SRAM_HALO            ?= 10
STRAP_PITCH          ?= 100
COLUMN_CHANNEL       ?= 40
# Engine pins stand in two groups on the south edge (inputs west, outputs
# east), 20 um in from each corner. 143 inputs fit 240 um at a 2 um pitch on
# Metal2 and Metal4, and 25 outputs fit 100 um.
ENGINE_INPUT_SPAN    ?= 240
ENGINE_OUTPUT_SPAN   ?= 100

ENGINE_ENV = SCAN_CHAINS=4 SCAN_DOMAINS="clk {0 1 2 3}" CORNERS="slow fast" \
  SLOW_LIB_FILES="$(STDCELL_SLOW) $(call sram_libs,$(ENGINE_SRAM),slow_1p08V_125C)" \
  FAST_LIB_FILES="$(STDCELL_FAST) $(call sram_libs,$(ENGINE_SRAM),fast_1p32V_m55C)" \
  TYP_LIB_FILES="$(STDCELL_TYP) $(call sram_libs,$(ENGINE_SRAM),typ_1p20V_25C)" \
  PLACE_DENSITY=0.62 MAX_UTILIZATION=80 GRT_ADJUST= GRT_INCREMENTAL=1 GRT_ANTENNA_REPAIR=0 DRT_ANTENNA_ROUNDS=3 ECO_ANTENNA_REPAIR=1 ECO_DRIVER_BUFFERS=0 ECO_MACRO_OUTPUT_LOAD_FF= REPAIR_TIMING_FLAGS= SWITCHED_BLOCKS= LEVEL=azp_engine LEVEL_DIR=$(ENGINE_DIR) SYNTH_ODB=$(ENGINE_SYNTH) SDC_FILES="$(ENGINE_SDC)" \
  UTILIZATION=$(ENGINE_UTILIZATION) UTIL_TOLERANCE=$(ENGINE_UTIL_TOL) REPAIR_GROWTH=$(REPAIR_GROWTH) \
  ENGINE_INPUT_SPAN=$(ENGINE_INPUT_SPAN) ENGINE_OUTPUT_SPAN=$(ENGINE_OUTPUT_SPAN) ENGINE_DIE="$(ENGINE_DIE)" CORE_MARGIN_X=$(ENGINE_CORE_MARGIN_X) CORE_MARGIN_Y=$(ENGINE_CORE_MARGIN_Y) SRAM_HALO=$(SRAM_HALO) STRAP_PITCH=$(STRAP_PITCH) COLUMN_CHANNEL=$(COLUMN_CHANNEL)

# From the stitched chains on, the flow times scan_en as data.
ENGINE_PNR_SDC = $(ENGINE_SDC) constraints/azp_engine.flow.sdc
ENGINE_PNR_ENV = $(ENGINE_ENV) SDC_FILES="$(ENGINE_PNR_SDC)"

.PHONY: synth-engine place-engine abstract-engine
synth-engine: $(ENGINE_DIR)/reports/unit_cells_fft$(FFT_LENGTH).rpt

$(ENGINE_SYNTH): $(call src,$(ENGINE_FILES)) $(call src,flow/azp_engine.mk) $(call src,flow/platform.mk) $(PLATFORM_STAMP)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/azp_engine.mk) FLOW_VARIANT=fft$(FFT_LENGTH) \
	  ENGINE_FLOW_SDC=$(abspath constraints/azp_engine.func.sdc) synth

$(ENGINE_DIR)/reports/unit_cells_fft$(FFT_LENGTH).rpt: $(ENGINE_SYNTH) $(call src,flow/scripts/unit_cells.tcl)
	$(call run_stage,$(ENGINE_ENV),flow/scripts/unit_cells.tcl,$(ENGINE_DIR)/logs/unit_cells.log)

$(ENGINE_DIR)/2_1_floorplan.odb: $(ENGINE_SYNTH) $(call src,flow/scripts/engine_floorplan.tcl) $(call src,flow/scripts/load.tcl) $(call src,$(ENGINE_SDC))
	$(call run_stage,$(ENGINE_ENV),flow/scripts/engine_floorplan.tcl,$(ENGINE_DIR)/logs/2_1_floorplan.log)

$(ENGINE_DIR)/2_2_scan.odb: $(ENGINE_DIR)/2_1_floorplan.odb $(call src,flow/scripts/scan.tcl)
	$(call run_stage,$(ENGINE_ENV) STAGE_IN=2_1_floorplan,flow/scripts/scan.tcl,$(ENGINE_DIR)/logs/2_2_scan.log)

$(ENGINE_DIR)/2_3_pdn.odb: $(ENGINE_DIR)/2_2_scan.odb $(call src,flow/scripts/engine_pdn.tcl)
	$(call run_stage,$(ENGINE_ENV),flow/scripts/engine_pdn.tcl,$(ENGINE_DIR)/logs/2_3_pdn.log)

$(ENGINE_DIR)/3_1_place_gp.odb: $(ENGINE_DIR)/2_3_pdn.odb $(call src,flow/scripts/global_place.tcl)
	$(call run_stage,$(ENGINE_ENV),flow/scripts/global_place.tcl,$(ENGINE_DIR)/logs/3_1_place_gp.log)

$(ENGINE_DIR)/reports/3_1_place_gp.checks: $(ENGINE_DIR)/3_1_place_gp.odb $(call src,flow/scripts/stage_checks.tcl) $(call src,$(ENGINE_SDC))
	$(call run_stage,$(ENGINE_ENV) STAGE_IN=3_1_place_gp,flow/scripts/stage_checks.tcl,$(ENGINE_DIR)/logs/3_1_checks.log)
	cp $(ENGINE_DIR)/logs/3_1_checks.log $@

$(ENGINE_DIR)/3_2_scan_chains.odb: $(ENGINE_DIR)/3_1_place_gp.odb $(call src,flow/scripts/scan_stitch.tcl)
	$(call run_stage,$(ENGINE_ENV),flow/scripts/scan_stitch.tcl,$(ENGINE_DIR)/logs/3_2_scan_chains.log)

$(ENGINE_DIR)/3_3_place.odb: $(ENGINE_DIR)/3_2_scan_chains.odb $(call src,flow/scripts/place.tcl) $(call src,$(ENGINE_PNR_SDC))
	$(call run_stage,$(ENGINE_PNR_ENV),flow/scripts/place.tcl,$(ENGINE_DIR)/logs/3_place.log)

$(ENGINE_DIR)/reports/3_3_place.rpt: $(ENGINE_DIR)/3_3_place.odb $(call src,flow/scripts/report.tcl)
	$(call run_stage,$(ENGINE_ENV) STAGE_IN=3_3_place,flow/scripts/report.tcl,$(ENGINE_DIR)/logs/3_report.log)

place-engine: $(ENGINE_DIR)/reports/3_3_place.rpt

$(ENGINE_DIR)/4_1_cts.odb: $(ENGINE_DIR)/3_3_place.odb $(call src,flow/scripts/cts.tcl) $(call src,flow/scripts/repair.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV),flow/scripts/cts.tcl,$(ENGINE_DIR)/logs/4_1_cts.log)

# Clock latency is measured in functional mode, where the test controls are
# held.
$(ENGINE_DIR)/reports/4_1_cts_clocks.rpt: $(ENGINE_DIR)/4_1_cts.odb $(call src,flow/scripts/clock_report.tcl)
	$(call run_stage,$(ENGINE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=4_1_cts,flow/scripts/clock_report.tcl,$(ENGINE_DIR)/logs/4_1_clocks.log)

$(ENGINE_DIR)/5_1_grt.odb: $(ENGINE_DIR)/4_1_cts.odb $(call src,flow/scripts/global_route.tcl) $(call src,flow/scripts/repair.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV) CLOCK_TREE_BUILT=1,flow/scripts/global_route.tcl,$(ENGINE_DIR)/logs/5_1_grt.log)

$(ENGINE_DIR)/5_2_route.odb: $(ENGINE_DIR)/5_1_grt.odb $(call src,flow/scripts/detail_route.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV) CLOCK_TREE_BUILT=1,flow/scripts/detail_route.tcl,$(ENGINE_DIR)/logs/5_2_route.log)

$(ENGINE_DIR)/reports/4_1_cts.rpt: $(ENGINE_DIR)/4_1_cts.odb $(call src,flow/scripts/report.tcl)
	$(call run_stage,$(ENGINE_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=4_1_cts,flow/scripts/report.tcl,$(ENGINE_DIR)/logs/4_1_report.log)

.PHONY: cts-engine grt-engine route-engine
cts-engine: $(ENGINE_DIR)/reports/4_1_cts.rpt $(ENGINE_DIR)/reports/4_1_cts_clocks.rpt
grt-engine: $(ENGINE_DIR)/5_1_grt.odb
route-engine: $(ENGINE_DIR)/5_2_route.odb

# Each Liberty view is written in a session with one corner loaded, from the
# constraints without the environment file: its driving cell would enter every
# arc, and the top applies the derates again. The views come from the final
# engine and its extracted parasitics, so they carry its routed insertion
# delay. ABSTRACT_STAGE=4_1_cts lets the top start once the engine's tree is
# built, and CI takes them from global placement, where the clock is ideal.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_TREE   = $(if $(filter 4_% 5_% 6_%,$(ABSTRACT_STAGE)),1,0)
ABSTRACT_SPEF   = $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(ENGINE_DIR)/6_final)

# The final stage renames the buffers that repair named after a bus bit, so
# the views read parasitics extracted from the final database. The ECO
# round's own extraction holds the old names, and 14 of its nets were left
# partly annotated in the views of run 040.
$(ENGINE_DIR)/6_final.spef: $(ENGINE_DIR)/6_final.odb $(call src,flow/scripts/extract.tcl)
	$(call run_stage,$(ENGINE_ENV) STAGE_IN=6_final,flow/scripts/extract.tcl,$(ENGINE_DIR)/logs/6_extract.log)

$(ENGINE_LEF): $(ENGINE_DIR)/$(ABSTRACT_STAGE).odb $(if $(ABSTRACT_SPEF),$(ABSTRACT_SPEF).spef) $(call src,flow/scripts/abstract.tcl) $(call src,flow/scripts/timing_model.tcl)
	mkdir -p $(ENGINE_VIEWS)
	$(call run_stage,$(ENGINE_ENV) VIEW_LEF=$(ENGINE_LEF) STAGE_IN=$(ABSTRACT_STAGE),flow/scripts/abstract.tcl,$(ENGINE_DIR)/logs/abstract.log)
	for corner in slow fast typ; do \
	  $(call run_stage,$(ENGINE_ENV) VIEW_DIR=$(ENGINE_VIEWS) STAGE_IN=$(ABSTRACT_STAGE) STAGE_SPEF=$(if $(ABSTRACT_SPEF),$(ABSTRACT_SPEF)_$$corner.spef) SDC_FILES="$(MODEL_SDC)" CORNERS=$$corner CLOCK_TREE_BUILT=$(ABSTRACT_TREE),flow/scripts/timing_model.tcl,$(ENGINE_DIR)/logs/timing_model_$$corner.log) \
	    || exit 1; \
	done

abstract-engine: $(ENGINE_LEF)

# ==============================================================================
# Top
# ==============================================================================

TOP_DIR   = $(abspath $(BUILD))/azp_top
TOP_SYNTH = $(ORFS_WORK)/results/ihp-sg13g2/azp_top/base/1_synth.odb
TOP_SDC   = constraints/azp_top.func.sdc constraints/azp_top.environment.sdc constraints/azp_top.ports.sdc

# The engines' outputs meet their clamps with no cell between, so the top's
# stages keep those nets out of repair. Pin swapping ignores a net's
# dont_touch (ODB-0373), so the top's timing repair runs without it.
TOP_ENV = SCAN_CHAINS=4 SCAN_DOMAINS="clk {16 17 18} ring_clk {19}" CORNERS="slow fast" \
  SLOW_LIB_FILES="$(STDCELL_SLOW) $(call sram_libs,$(TOP_SRAM),slow_1p08V_125C) $(ENGINE_VIEWS)/azp_engine_slow.lib" \
  FAST_LIB_FILES="$(STDCELL_FAST) $(call sram_libs,$(TOP_SRAM),fast_1p32V_m55C) $(ENGINE_VIEWS)/azp_engine_fast.lib" \
  PLACE_DENSITY=0.55 MAX_UTILIZATION=95 LEVEL=azp_top LEVEL_DIR=$(TOP_DIR) SYNTH_ODB=$(TOP_SYNTH) SDC_FILES="$(TOP_SDC)" \
  STRAP_PITCH=$(STRAP_PITCH) COLUMN_CHANNEL=$(COLUMN_CHANNEL) GRT_ADJUST="$(TOP_GRT_ADJUST)" GRT_INCREMENTAL=0 \
  GRT_ANTENNA_REPAIR=1 DRT_ANTENNA_ROUNDS=0 ECO_ANTENNA_REPAIR=1 ECO_DRIVER_BUFFERS=1 ECO_MACRO_OUTPUT_LOAD_FF=$(TOP_MACRO_OUTPUT_LOAD_FF) SWITCHED_BLOCKS=azp_engine REPAIR_TIMING_FLAGS=-skip_pin_swap \
  ENGINE_INPUT_SPAN=$(ENGINE_INPUT_SPAN) ENGINE_OUTPUT_SPAN=$(ENGINE_OUTPUT_SPAN) ECO_GLOBAL_ROUTE=full

# The top's cells are sparse, so pin access crowds its Metal2 and Metal3
# less than the engine's. Lower adjustments there gave the vertical nets
# beside the parameter tables room, and the global route's first pass
# overflowed less (run 033).
TOP_GRT_ADJUST ?= Metal2 0.5 Metal3 0.4

# The parameter tables' SRAM outputs allow 64 fF. The ECO buffers every one
# that holds more than 90% of that, since rerouted neighbours add coupling.
TOP_MACRO_OUTPUT_LOAD_FF ?= 57

# From the stitched chains on, the flow times scan_en as data.
TOP_PNR_SDC = $(TOP_SDC) constraints/azp_top.flow.sdc
TOP_PNR_ENV = $(TOP_ENV) SDC_FILES="$(TOP_PNR_SDC)"

.PHONY: synth-top place-top ir-top
synth-top: $(TOP_SYNTH)

$(TOP_SYNTH): $(call src,$(TOP_FILES)) $(call src,flow/azp_top.mk) $(call src,flow/platform.mk) $(ENGINE_LEF) $(PLATFORM_STAMP)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/azp_top.mk) TOP_FLOW_SDC=$(abspath constraints/azp_top.func.sdc) synth

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_SYNTH) $(call src,flow/scripts/top_floorplan.tcl) $(call src,flow/scripts/load.tcl) $(call src,$(TOP_SDC))
	$(call run_stage,$(TOP_ENV),flow/scripts/top_floorplan.tcl,$(TOP_DIR)/logs/2_1_floorplan.log)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb $(call src,flow/scripts/scan.tcl)
	$(call run_stage,$(TOP_ENV) STAGE_IN=2_1_floorplan,flow/scripts/scan.tcl,$(TOP_DIR)/logs/2_2_scan.log)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_2_scan.odb $(call src,flow/scripts/top_pdn.tcl)
	$(call run_stage,$(TOP_ENV),flow/scripts/top_pdn.tcl,$(TOP_DIR)/logs/2_3_pdn.log)

$(TOP_DIR)/3_1_place_gp.odb: $(TOP_DIR)/2_3_pdn.odb $(call src,flow/scripts/global_place.tcl)
	$(call run_stage,$(TOP_ENV),flow/scripts/global_place.tcl,$(TOP_DIR)/logs/3_1_place_gp.log)

$(TOP_DIR)/reports/3_1_place_gp.checks: $(TOP_DIR)/3_1_place_gp.odb $(call src,flow/scripts/stage_checks.tcl) $(call src,$(TOP_SDC))
	$(call run_stage,$(TOP_ENV) STAGE_IN=3_1_place_gp,flow/scripts/stage_checks.tcl,$(TOP_DIR)/logs/3_1_checks.log)
	cp $(TOP_DIR)/logs/3_1_checks.log $@

$(TOP_DIR)/3_2_scan_chains.odb: $(TOP_DIR)/3_1_place_gp.odb $(call src,flow/scripts/scan_stitch.tcl)
	$(call run_stage,$(TOP_ENV),flow/scripts/scan_stitch.tcl,$(TOP_DIR)/logs/3_2_scan_chains.log)

$(TOP_DIR)/3_3_place.odb: $(TOP_DIR)/3_2_scan_chains.odb $(call src,flow/scripts/place.tcl) $(call src,$(TOP_PNR_SDC))
	$(call run_stage,$(TOP_PNR_ENV),flow/scripts/place.tcl,$(TOP_DIR)/logs/3_place.log)

$(TOP_DIR)/reports/3_3_place.rpt: $(TOP_DIR)/3_3_place.odb $(call src,flow/scripts/report.tcl)
	$(call run_stage,$(TOP_ENV) STAGE_IN=3_3_place,flow/scripts/report.tcl,$(TOP_DIR)/logs/3_report.log)

place-top: $(TOP_DIR)/reports/3_3_place.rpt

$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/3_3_place.odb $(call src,flow/scripts/cts.tcl) $(call src,flow/scripts/repair.tcl)
	$(call run_stage,$(TOP_PNR_ENV),flow/scripts/cts.tcl,$(TOP_DIR)/logs/4_1_cts.log)

$(TOP_DIR)/reports/4_1_cts_clocks.rpt: $(TOP_DIR)/4_1_cts.odb $(call src,flow/scripts/clock_report.tcl)
	$(call run_stage,$(TOP_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=4_1_cts,flow/scripts/clock_report.tcl,$(TOP_DIR)/logs/4_1_clocks.log)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_1_cts.odb $(call src,flow/scripts/global_route.tcl) $(call src,flow/scripts/repair.tcl)
	$(call run_stage,$(TOP_PNR_ENV) CLOCK_TREE_BUILT=1,flow/scripts/global_route.tcl,$(TOP_DIR)/logs/5_1_grt.log)

$(TOP_DIR)/reports/4_1_cts.rpt: $(TOP_DIR)/4_1_cts.odb $(call src,flow/scripts/report.tcl)
	$(call run_stage,$(TOP_ENV) CLOCK_TREE_BUILT=1 STAGE_IN=4_1_cts,flow/scripts/report.tcl,$(TOP_DIR)/logs/4_1_report.log)

.PHONY: cts-top grt-top
cts-top: $(TOP_DIR)/reports/4_1_cts.rpt $(TOP_DIR)/reports/4_1_cts_clocks.rpt
grt-top: $(TOP_DIR)/5_1_grt.odb

# Static drop of the top grid with the engines' estimated power
# About 3,350 flops per engine are clocked in every cycle, and a vectorless
# estimate of the placed engine gave 50 to 66 mW before its clock tree, so
# each engine is taken at 75 mW, three times the first estimate. The top is
# taken at twice its first estimate.
ENGINE_POWER_MW ?= 75
TOP_POWER_MW    ?= 30
# Cells draw current only once they sit in rows, so the drop is taken on the
# placed database.
ir-top: $(TOP_DIR)/3_3_place.odb $(call src,flow/scripts/top_ir.tcl)
	$(call run_stage,$(TOP_ENV) STAGE_IN=3_3_place ENGINE_POWER_MW=$(ENGINE_POWER_MW) TOP_POWER_MW=$(TOP_POWER_MW),flow/scripts/top_ir.tcl,$(TOP_DIR)/logs/ir.log)

# ==============================================================================
# Detailed route, ECO, final database and GDS
# ==============================================================================

# The ECO repairs on parasitics that OpenRCX extracts from the routed wires,
# and routes only the nets of new, resized or moved cells. Its setup margin
# and its sizing hold the load of the GDS fill, which the database and its
# extraction do not see. Taken as grounded, the fill of run 053 cost paths
# of the engine up to 0.17 ns, and a path from an engine across the spine
# 0.66 ns, behind drive-1 cells on nets of 0.18 to 0.26 pF.
ECO_SETUP_MARGIN        ?= 0.4
ECO_HOLD_MARGIN         ?= 0.03
ECO_UPSIZE_MARGIN       ?= 0.5
ECO_WEAK_DRIVER_LOAD_FF ?= 80
ECO_WEAK_BUFFER         ?= sg13g2_buf_4
ECO_PATH_BUFFER         ?= sg13g2_buf_4
ECO_FILL_CAP_PERCENT    ?= 15
ECO_FILL_SIZING         ?= 1
# The route that a round gives the nets it routes again: incremental, or
# full, a full global route after the incremental one (the top, below).
ECO_GLOBAL_ROUTE        ?= incremental
# Further repair_timing options of a round's setup repair (the top's
# antenna rounds, below).
ECO_SETUP_FLAGS         ?=
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_UPSIZE_MARGIN ECO_WEAK_DRIVER_LOAD_FF ECO_WEAK_BUFFER ECO_PATH_BUFFER ECO_FILL_CAP_PERCENT ECO_FILL_SIZING ECO_GLOBAL_ROUTE ECO_SETUP_FLAGS

# The engine stands at its utilization goal, and the sizing above took it
# from 53.96% to 54.10% (run 055), over the floorplan check's 54%. Its own
# settings size less: a drive-1 cell only on a net over 100 fF,
# sg13g2_buf_2 in place of sg13g2_buf_1, and sg13g2_buf_4 only for a small
# buffer on a slow path that drives more than 100 fF. They gave 53.99%
# and +0.247 ns with the fill (run 058). The top keeps the settings above.
ENGINE_ECO_WEAK_DRIVER_LOAD_FF ?= 100
ENGINE_ECO_WEAK_BUFFER         ?= sg13g2_buf_2
ENGINE_ECO_SETTINGS = ECO_WEAK_DRIVER_LOAD_FF=$(ENGINE_ECO_WEAK_DRIVER_LOAD_FF) ECO_WEAK_BUFFER=$(ENGINE_ECO_WEAK_BUFFER)

PYTHON      ?= python3
GDS_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
GDS_CELLS    = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# $(1) level folder, $(2) level, $(3) LEF files, $(4) GDS files
# The technology file names its LEFs by absolute path, so the GDS keeps its
# vias wherever the DEF lies. The kit's SRAM layouts hold four edge cells of
# their bit kit that are empty in the kit itself, and only those may be.
GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)$$
export GDS_ALLOW_EMPTY

define write_gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(4)" -rd seal_file= \
	  -rd out_file=$(1)/6_nofill.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/6_gds.log
endef

# Density fill
# The fill goes into the GDS alone, in the level's own cell, after the last
# ECO round. It floats, so the database, the netlist and LVS do not see it.
# It keeps clear of the wires of clock nets and of nets on paths with less
# setup slack than FILL_GUARD_SLACK, which the guard stage lists.
FILL_GUARD_SLACK ?= 0.85
export FILL_GUARD_SLACK

# $(1) level folder, $(2) environment
define write_fill_guard
	$(call run_stage,$(2) CLOCK_TREE_BUILT=1 FILL_GUARD_NETS=$(1)/6_fill_guard_nets.txt,flow/scripts/fill_guard.tcl,$(1)/logs/6_fill_guard.log)
	python3 flow/scripts/fill_guard.py $(1)/6_final.def $(1)/6_fill_guard_nets.txt $(1)/6_fill_guard.txt \
	  2>&1 | tee -a $(1)/logs/6_fill_guard.log
endef

# The engine's metal fill stays under its abstract's obstructions, since
# the top routes in the strips that they leave open along its edges.
FILL_THREADS ?= 4

# $(1) level folder, $(2) level, $(3) further options
define write_fill
	klayout -b -r flow/scripts/fill.py -rd input=$(1)/6_nofill.gds -rd output=$(1)/6_final.gds -rd level=$(2) \
	  -rd guard=$(1)/6_fill_guard.txt -rd threads=$(FILL_THREADS) $(3) 2>&1 | tee $(1)/logs/6_fill.log
endef

$(ENGINE_DIR)/5_2_route.spef: $(ENGINE_DIR)/5_2_route.odb $(call src,flow/scripts/extract.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV) STAGE_IN=5_2_route,flow/scripts/extract.tcl,$(ENGINE_DIR)/logs/5_2_extract.log)

$(ENGINE_DIR)/5_3_eco.odb: $(ENGINE_DIR)/5_2_route.odb $(ENGINE_DIR)/5_2_route.spef $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV) $(ENGINE_ECO_SETTINGS) ECO_IN=5_2_route ECO_OUT=5_3_eco,flow/scripts/eco.tcl,$(ENGINE_DIR)/logs/5_3_eco.log)

# The engine's first round routes its repaired nets again, and one of them
# came out over the antenna ratio (run 040); the second round puts diodes on
# what the first left, as at the top.
$(ENGINE_DIR)/5_4_eco.odb: $(ENGINE_DIR)/5_3_eco.odb $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV) $(ENGINE_ECO_SETTINGS) ECO_IN=5_3_eco ECO_OUT=5_4_eco,flow/scripts/eco.tcl,$(ENGINE_DIR)/logs/5_4_eco.log)

# A third round acts only on violations, without the sizing for the fill,
# and does nothing after a clean second one. A buffer that a round puts
# beside a driver can break hold at an SRAM pin once the net is extracted
# (run 054, at the top).
$(ENGINE_DIR)/5_5_eco.odb: $(ENGINE_DIR)/5_4_eco.odb $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(ENGINE_PNR_ENV) $(ENGINE_ECO_SETTINGS) ECO_FILL_SIZING=0 ECO_IN=5_4_eco ECO_OUT=5_5_eco,flow/scripts/eco.tcl,$(ENGINE_DIR)/logs/5_5_eco.log)

$(ENGINE_DIR)/6_final.odb: $(ENGINE_DIR)/5_5_eco.odb $(call src,flow/scripts/final.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(ENGINE_ENV) FINAL_IN=5_5_eco,flow/scripts/final.tcl,$(ENGINE_DIR)/logs/6_final.log)

$(ENGINE_DIR)/6_nofill.gds: $(ENGINE_DIR)/6_final.odb
	$(call write_gds,$(ENGINE_DIR),azp_engine,$(GDS_TECH_LEF) $(SRAM_DIR)/lef/$(ENGINE_SRAM).lef,$(GDS_CELLS) $(SRAM_DIR)/gds/$(ENGINE_SRAM).gds)

$(ENGINE_DIR)/6_fill_guard.txt: $(ENGINE_DIR)/6_final.spef $(call src,flow/scripts/fill_guard.tcl) $(call src,flow/scripts/fill_guard.py)
	$(call write_fill_guard,$(ENGINE_DIR),$(ENGINE_ENV))

$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/6_nofill.gds $(ENGINE_DIR)/6_fill_guard.txt $(ENGINE_LEF) $(call src,flow/scripts/fill.py)
	$(call write_fill,$(ENGINE_DIR),azp_engine,-rd abstract=$(ENGINE_LEF))

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(call src,flow/scripts/detail_route.tcl)
	$(call run_stage,$(TOP_PNR_ENV) CLOCK_TREE_BUILT=1,flow/scripts/detail_route.tcl,$(TOP_DIR)/logs/5_2_route.log)

$(TOP_DIR)/5_2_route.spef: $(TOP_DIR)/5_2_route.odb $(call src,flow/scripts/extract.tcl)
	$(call run_stage,$(TOP_PNR_ENV) STAGE_IN=5_2_route,flow/scripts/extract.tcl,$(TOP_DIR)/logs/5_2_extract.log)

# The top takes a second round on the first one's extracted wires: nets that
# the first round rebuffers have no parasitics while it repairs, and on the
# top they are long spine nets.
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(TOP_PNR_ENV) ECO_IN=5_2_route ECO_OUT=5_3_eco,flow/scripts/eco.tcl,$(TOP_DIR)/logs/5_3_eco.log)

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_3_eco.odb $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(TOP_PNR_ENV) ECO_IN=5_3_eco ECO_OUT=5_4_eco,flow/scripts/eco.tcl,$(TOP_DIR)/logs/5_4_eco.log)

# A third round, which does nothing after a clean second one. In run 043 the
# second left one net over the antenna ratio and one slew miss.
$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/5_4_eco.odb $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(TOP_PNR_ENV) ECO_IN=5_4_eco ECO_OUT=5_5_eco,flow/scripts/eco.tcl,$(TOP_DIR)/logs/5_5_eco.log)

# A fourth round, without the sizing for the fill, puts a diode beside every
# gate of a net still over the antenna ratio. In run 047 the third round left the scan_mode net to engine 1
# at 292 on Metal4, and in run 048 a fourth round of single diodes moved that
# miss to another of its gates (205.6 on Metal3).
# This round and the next skip repair_timing's buffer removal: they come
# after setup is met and only chase its margin, and in run 067 the removal
# stopped this round with signal 11 (stitchTrees, after RSZ-0075 on one
# driver), where the round began at +0.325 ns.
TOP_ANTENNA_ROUND = ECO_ANTENNA_REPAIR=gates ECO_FILL_SIZING=0 ECO_SETUP_FLAGS=-skip_buffer_removal
$(TOP_DIR)/5_6_eco.odb: $(TOP_DIR)/5_5_eco.odb $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(TOP_PNR_ENV) $(TOP_ANTENNA_ROUND) ECO_IN=5_5_eco ECO_OUT=5_6_eco,flow/scripts/eco.tcl,$(TOP_DIR)/logs/5_6_eco.log)

# A fifth round of the same kind, which does nothing after a clean fourth
# one. With the full global route of each round, the detailed router also
# routes again nets that no round touched, where they pass its repair
# windows: in run 062's fourth round an isolation enable net that kept its
# cells came out at 221.8 on Metal4 against 200.
$(TOP_DIR)/5_7_eco.odb: $(TOP_DIR)/5_6_eco.odb $(call src,flow/scripts/eco.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(TOP_PNR_ENV) $(TOP_ANTENNA_ROUND) ECO_IN=5_6_eco ECO_OUT=5_7_eco,flow/scripts/eco.tcl,$(TOP_DIR)/logs/5_7_eco.log)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_7_eco.odb $(call src,flow/scripts/final.tcl) $(call src,flow/scripts/bus_names.tcl)
	$(call run_stage,$(TOP_ENV) FINAL_IN=5_7_eco,flow/scripts/final.tcl,$(TOP_DIR)/logs/6_final.log)

$(TOP_DIR)/6_nofill.gds: $(TOP_DIR)/6_final.odb $(ENGINE_DIR)/6_final.gds
	$(call write_gds,$(TOP_DIR),azp_top,$(GDS_TECH_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(ENGINE_LEF),$(GDS_CELLS) $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(ENGINE_DIR)/6_final.gds)

$(TOP_DIR)/6_fill_guard.txt: $(TOP_DIR)/6_final.spef $(call src,flow/scripts/fill_guard.tcl) $(call src,flow/scripts/fill_guard.py)
	$(call write_fill_guard,$(TOP_DIR),$(TOP_ENV))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_nofill.gds $(TOP_DIR)/6_fill_guard.txt $(call src,flow/scripts/fill.py)
	$(call write_fill,$(TOP_DIR),azp_top)

# The final stage writes the netlist and the DEF with the database.
$(ENGINE_DIR)/6_final.v $(ENGINE_DIR)/6_final.def: $(ENGINE_DIR)/6_final.odb ;
$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.def: $(TOP_DIR)/6_final.odb ;

.PHONY: eco-engine final-engine eco-top route-top final-top
eco-engine:   $(ENGINE_DIR)/5_5_eco.odb
final-engine: $(ENGINE_DIR)/6_final.gds
route-top:    $(TOP_DIR)/5_2_route.odb
eco-top:      $(TOP_DIR)/5_7_eco.odb
final-top:    $(TOP_DIR)/6_final.gds

# Hand-off views of the top for the chip: its LEF abstract and a Liberty view
# for each corner, from the final top and its own extracted parasitics. Each corner is written in a session of its own, since with
# several corners loaded the fast view would take the slow corner's
# clock-to-output. The constraints leave out the environment file, whose
# driving cell would enter every arc.
TOP_VIEWS     = $(TOP_DIR)/views
TOP_LEF       = $(TOP_VIEWS)/azp_top.lef
TOP_MODEL_SDC = constraints/azp_top.func.sdc constraints/azp_top.ports.sdc
TOP_TYP_LIBS  = $(STDCELL_TYP) $(call sram_libs,$(TOP_SRAM),typ_1p20V_25C) $(ENGINE_VIEWS)/azp_engine_typ.lib

$(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb $(call src,flow/scripts/extract.tcl)
	$(call run_stage,$(TOP_ENV) STAGE_IN=6_final,flow/scripts/extract.tcl,$(TOP_DIR)/logs/6_extract.log)

$(TOP_LEF): $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(call src,flow/scripts/abstract.tcl) $(call src,flow/scripts/timing_model.tcl)
	mkdir -p $(TOP_VIEWS)
	$(call run_stage,$(TOP_ENV) VIEW_LEF=$(TOP_LEF) STAGE_IN=6_final,flow/scripts/abstract.tcl,$(TOP_DIR)/logs/abstract.log)
	for corner in slow fast typ; do \
	  $(call run_stage,$(TOP_ENV) TYP_LIB_FILES="$(TOP_TYP_LIBS)" VIEW_DIR=$(TOP_VIEWS) STAGE_IN=6_final STAGE_SPEF=$(TOP_DIR)/6_final_$$corner.spef SDC_FILES="$(TOP_MODEL_SDC)" CORNERS=$$corner CLOCK_TREE_BUILT=1,flow/scripts/timing_model.tcl,$(TOP_DIR)/logs/timing_model_$$corner.log) \
	    || exit 1; \
	done

.PHONY: abstract-top
abstract-top: $(TOP_LEF)

# ==============================================================================
# Floorplan check
# ==============================================================================

# Chains are stitched after global placement and judged from then on.
CHECK_STAGE   ?= 3_3_place
SCAN_STITCHED ?= $(if $(filter 2_% 3_1_%,$(CHECK_STAGE)),0,1)
CHECK_ENV = ENGINE_ODB=$(ENGINE_DIR)/$(CHECK_STAGE).odb TOP_ODB=$(TOP_DIR)/$(CHECK_STAGE).odb \
  UTILIZATION=$(ENGINE_UTILIZATION) UTIL_TOLERANCE=$(ENGINE_UTIL_TOL) SCAN_STITCHED=$(SCAN_STITCHED) \
  CELL_GROWTH=$(if $(filter 3_1_place_gp,$(CHECK_STAGE)),$(REPAIR_GROWTH),1.0)

.PHONY: floorplan-check floorplan-check-bad
floorplan-check:
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# Bad input: a copy of the placed engine with its SRAMs turned to MX, so that
# their pins face away from the logic. The check must fail on it.
BAD_DIR = $(abspath $(BUILD))/check_bad
floorplan-check-bad: $(ENGINE_DIR)/3_3_place.odb
	mkdir -p $(BAD_DIR)
	printf '%s\n' 'read_db $(ENGINE_DIR)/3_3_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient MX } }' \
	  'write_db $(BAD_DIR)/engine.odb' > $(BAD_DIR)/damage.tcl
	$(OPENROAD) $(BAD_DIR)/damage.tcl
	if $(CHECK_ENV) ENGINE_ODB=$(BAD_DIR)/engine.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "floorplan-check-bad: the check passed a bad floorplan"; exit 1; fi
	@echo "floorplan-check-bad: the check failed on the bad floorplan, as it must"

# ==============================================================================
# Continuous integration
# ==============================================================================

# CI takes the engine through global placement and stops there. The top is
# synthesized against views of that database and placed globally, so that the
# floorplan check reads both levels.
CI_MAKE     = $(MAKE) --no-print-directory ABSTRACT_STAGE=3_1_place_gp CHECK_STAGE=3_1_place_gp
TOP_NETLIST = $(ORFS_WORK)/results/ihp-sg13g2/azp_top/base/1_2_yosys.v

# $(1) target name, $(2) goals
ci_timed = start=$$(date +%s); $(CI_MAKE) $(2) && echo "$(1): done in $$(( $$(date +%s) - start )) s"

.PHONY: ci-flow-engine ci-top-netlist ci-floorplan ci-early-engine ci-early-top
ci-flow-engine:
	@$(call ci_timed,ci-flow-engine,$(ENGINE_DIR)/reports/3_1_place_gp.checks)
	@echo "ci-flow-engine: placed database $(ENGINE_DIR)/3_1_place_gp.odb"

ci-top-netlist:
	@$(call ci_timed,ci-top-netlist,$(TOP_SYNTH))
	@echo "ci-top-netlist: netlist $(TOP_NETLIST)"

ci-floorplan:
	@$(call ci_timed,ci-floorplan,$(ENGINE_DIR)/3_1_place_gp.odb $(TOP_DIR)/reports/3_1_place_gp.checks floorplan-check)

ci-early-engine: ci-flow-engine
	$(SIGNOFF) run signoff/azp_engine.toml --early $(ENGINE_DIR)/3_1_place_gp.odb

ci-early-top: ci-top-netlist
	$(SIGNOFF) run signoff/azp_top.toml --early $(TOP_NETLIST)

# ==============================================================================
# Layout pictures
# ==============================================================================

# The pictures are generated files, committed under runs/ with this target.
PICTURE_WIDTH = 800
picture_lefs  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach cell,$(1),$(SRAM_DIR)/lef/$(cell).lef)

# $(1) database, $(2) picture, $(3) LEF files, $(4) layers and colours
layout_picture = STAGE_ODB=$(1) STAGE_DEF=$(basename $(1)).def $(OPENROAD) flow/scripts/write_def.tcl && \
  klayout -b -r flow/scripts/layout_picture.py -rd def_file=$(basename $(1)).def -rd png_file=$(2) \
    -rd width=$(PICTURE_WIDTH) -rd lefs="$(3)" -rd layers="$(4)" -rd source="make pictures from $(notdir $(1))"

.PHONY: pictures
pictures: runs/azp_engine_routed.png runs/azp_top_routed.png runs/azp_top_placement.png

runs/azp_engine_routed.png: $(ENGINE_DIR)/6_final.odb $(call src,flow/scripts/write_def.tcl) $(call src,flow/scripts/layout_picture.py)
	$(call layout_picture,$<,$@,$(call picture_lefs,$(ENGINE_SRAM)),OUTLINE:#f3f3f3 Metal3:#3c9a3c Metal4:#3a62c8 TopMetal1:#d8823a)

runs/azp_top_routed.png: $(TOP_DIR)/6_final.odb $(call src,flow/scripts/write_def.tcl) $(call src,flow/scripts/layout_picture.py)
	$(call layout_picture,$<,$@,$(call picture_lefs,$(TOP_SRAM)) $(ENGINE_LEF),OUTLINE:#f3f3f3 Metal3:#3c9a3c Metal4:#3a62c8 TopMetal2:#d8823a)

# Both top pictures rewrite 6_final.def, so they are made one after the other.
runs/azp_top_placement.png: $(TOP_DIR)/6_final.odb $(call src,flow/scripts/write_def.tcl) $(call src,flow/scripts/placement_picture.py) | runs/azp_top_routed.png
	STAGE_ODB=$< STAGE_DEF=$(basename $<).def $(OPENROAD) flow/scripts/write_def.tcl && \
	  klayout -b -r flow/scripts/placement_picture.py -rd def_file=$(basename $<).def -rd png_file=$@ \
	    -rd width=$(PICTURE_WIDTH) -rd lefs="$(call picture_lefs,$(TOP_SRAM)) $(ENGINE_LEF)" -rd source="make pictures from $(notdir $<)"

# ==============================================================================
# Function
# ==============================================================================

include mk/verify.mk

include mk/ci.mk
include mk/checks.mk
include mk/signoff.mk
include mk/netlist_sims.mk
include mk/fourstate_netlist.mk
include mk/flat_timing.mk
include mk/handoff.mk
