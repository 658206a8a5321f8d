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
# Platform copy
# ==============================================================================

PLATFORM_DIR := $(abspath $(BUILD))/platform/ihp-sg13g2
export PLATFORM_DIR

PLATFORM_STAMP = $(PLATFORM_DIR)/.made

# The kit's ORFS platform is copied at run time, and only its tracks and
# global-route adjustments are replaced.
$(PLATFORM_STAMP): flow/platform/make_tracks.tcl flow/platform/fastroute.tcl
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(dir $(PLATFORM_DIR))
	cp -r $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM_DIR)
	cp flow/platform/make_tracks.tcl flow/platform/fastroute.tcl $(PLATFORM_DIR)/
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

# Each own stage runs in a session of its own and keeps its log.
# $(1) environment, $(2) script, $(3) log
run_stage = mkdir -p $(dir $(3)) && $(1) $(OPENROAD) $(2) 2>&1 | tee $(3)

# ==============================================================================
# Engine
# ==============================================================================

ENGINE_DIR   = $(abspath $(BUILD))/azp_engine
ENGINE_SYNTH = $(ORFS_WORK)/results/ihp-sg13g2/azp_engine/fft$(FFT_LENGTH)/1_synth.odb
ENGINE_SDC   = constraints/azp_engine.func.sdc constraints/azp_engine.environment.sdc constraints/azp_engine.ports.sdc
ENGINE_VIEWS = $(ENGINE_DIR)/views
ENGINE_LEF   = $(ENGINE_VIEWS)/azp_engine.lef
MODEL_SDC    = constraints/azp_engine.func.sdc constraints/azp_engine.ports.sdc
export ENGINE_VIEWS ENGINE_LEF

# floorplan settings
# Scan is counted flop by flop. Repair to placement added 4% in the first
# placed run, and the tree and hold repair are expected to add as much again.
ENGINE_UTILIZATION  ?= 52
ENGINE_UTIL_TOL     ?= 2
REPAIR_GROWTH       ?= 1.08
ENGINE_CORE_MARGIN  ?= 10
SRAM_HALO           ?= 10
STRAP_PITCH         ?= 100
COLUMN_CHANNEL      ?= 40

ENGINE_ENV = SCAN_CHAINS=4 CORNERS="slow fast" \
  SLOW_LIB_FILES="$(STDCELL_SLOW) $(call sram_libs,$(ENGINE_SRAM),slow_1p08V_125C)" \
  FAST_LIB_FILES="$(STDCELL_FAST) $(call sram_libs,$(ENGINE_SRAM),fast_1p32V_m55C)" \
  TYP_LIB_FILES="$(STDCELL_TYP) $(call sram_libs,$(ENGINE_SRAM),typ_1p20V_25C)" \
  PLACE_DENSITY=0.62 MAX_UTILIZATION=80 LEVEL=azp_engine LEVEL_DIR=$(ENGINE_DIR) SYNTH_ODB=$(ENGINE_SYNTH) SDC_FILES="$(ENGINE_SDC)" \
  UTILIZATION=$(ENGINE_UTILIZATION) UTIL_TOLERANCE=$(ENGINE_UTIL_TOL) REPAIR_GROWTH=$(REPAIR_GROWTH) \
  CORE_MARGIN=$(ENGINE_CORE_MARGIN) SRAM_HALO=$(SRAM_HALO) STRAP_PITCH=$(STRAP_PITCH) COLUMN_CHANNEL=$(COLUMN_CHANNEL)

.PHONY: synth-engine place-engine abstract-engine
synth-engine: $(ENGINE_DIR)/reports/unit_cells_fft$(FFT_LENGTH).rpt

$(ENGINE_SYNTH): $(ENGINE_FILES) flow/azp_engine.mk flow/platform.mk $(PLATFORM_STAMP)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/azp_engine.mk) FLOW_VARIANT=fft$(FFT_LENGTH) \
	  ENGINE_FLOW_SDC=$(abspath constraints/azp_engine.func.sdc) synth

$(ENGINE_DIR)/reports/unit_cells_fft$(FFT_LENGTH).rpt: $(ENGINE_SYNTH) flow/scripts/unit_cells.tcl
	$(call run_stage,$(ENGINE_ENV),flow/scripts/unit_cells.tcl,$(ENGINE_DIR)/logs/unit_cells.log)

$(ENGINE_DIR)/2_1_floorplan.odb: $(ENGINE_SYNTH) flow/scripts/engine_floorplan.tcl flow/scripts/load.tcl $(ENGINE_SDC)
	$(call run_stage,$(ENGINE_ENV),flow/scripts/engine_floorplan.tcl,$(ENGINE_DIR)/logs/2_1_floorplan.log)

$(ENGINE_DIR)/2_2_scan.odb: $(ENGINE_DIR)/2_1_floorplan.odb flow/scripts/scan.tcl
	$(call run_stage,$(ENGINE_ENV) STAGE_IN=2_1_floorplan,flow/scripts/scan.tcl,$(ENGINE_DIR)/logs/2_2_scan.log)

$(ENGINE_DIR)/2_3_pdn.odb: $(ENGINE_DIR)/2_2_scan.odb flow/scripts/engine_pdn.tcl
	$(call run_stage,$(ENGINE_ENV),flow/scripts/engine_pdn.tcl,$(ENGINE_DIR)/logs/2_3_pdn.log)

$(ENGINE_DIR)/3_3_place.odb: $(ENGINE_DIR)/2_3_pdn.odb flow/scripts/place.tcl
	$(call run_stage,$(ENGINE_ENV),flow/scripts/place.tcl,$(ENGINE_DIR)/logs/3_place.log)

$(ENGINE_DIR)/reports/3_place.rpt: $(ENGINE_DIR)/3_3_place.odb flow/scripts/report.tcl
	$(call run_stage,$(ENGINE_ENV) STAGE_IN=3_3_place,flow/scripts/report.tcl,$(ENGINE_DIR)/logs/3_report.log)

place-engine: $(ENGINE_DIR)/reports/3_place.rpt

# Each Liberty view is written in a session with one corner loaded, from the
# constraints without the environment file: its driving cell would enter every
# arc, and the top applies the derates again.
$(ENGINE_LEF): $(ENGINE_DIR)/3_3_place.odb flow/scripts/abstract.tcl flow/scripts/timing_model.tcl
	mkdir -p $(ENGINE_VIEWS)
	$(call run_stage,$(ENGINE_ENV),flow/scripts/abstract.tcl,$(ENGINE_DIR)/logs/abstract.log)
	for corner in slow fast typ; do \
	  $(call run_stage,$(ENGINE_ENV) SDC_FILES="$(MODEL_SDC)" CORNERS=$$corner,flow/scripts/timing_model.tcl,$(ENGINE_DIR)/logs/timing_model_$$corner.log) \
	    || exit 1; \
	done

abstract-engine: $(ENGINE_LEF)

# ==============================================================================
# Top
# ==============================================================================

TOP_DIR   = $(abspath $(BUILD))/azp_top
TOP_SYNTH = $(ORFS_WORK)/results/ihp-sg13g2/azp_top/base/1_synth.odb
TOP_SDC   = constraints/azp_top.func.sdc constraints/azp_top.environment.sdc constraints/azp_top.ports.sdc

TOP_ENV = SCAN_CHAINS=4 CORNERS="slow fast" \
  SLOW_LIB_FILES="$(STDCELL_SLOW) $(call sram_libs,$(TOP_SRAM),slow_1p08V_125C) $(ENGINE_VIEWS)/azp_engine_slow.lib" \
  FAST_LIB_FILES="$(STDCELL_FAST) $(call sram_libs,$(TOP_SRAM),fast_1p32V_m55C) $(ENGINE_VIEWS)/azp_engine_fast.lib" \
  PLACE_DENSITY=0.55 MAX_UTILIZATION=95 LEVEL=azp_top LEVEL_DIR=$(TOP_DIR) SYNTH_ODB=$(TOP_SYNTH) SDC_FILES="$(TOP_SDC)" \
  STRAP_PITCH=$(STRAP_PITCH) COLUMN_CHANNEL=$(COLUMN_CHANNEL)

.PHONY: synth-top place-top ir-top
synth-top: $(TOP_SYNTH)

$(TOP_SYNTH): $(TOP_FILES) flow/azp_top.mk flow/platform.mk $(ENGINE_LEF) $(PLATFORM_STAMP)
	$(ORFS) DESIGN_CONFIG=$(abspath flow/azp_top.mk) TOP_FLOW_SDC=$(abspath constraints/azp_top.func.sdc) synth

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_SYNTH) flow/scripts/top_floorplan.tcl flow/scripts/load.tcl $(TOP_SDC)
	$(call run_stage,$(TOP_ENV),flow/scripts/top_floorplan.tcl,$(TOP_DIR)/logs/2_1_floorplan.log)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb flow/scripts/scan.tcl
	$(call run_stage,$(TOP_ENV) STAGE_IN=2_1_floorplan,flow/scripts/scan.tcl,$(TOP_DIR)/logs/2_2_scan.log)

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_2_scan.odb flow/scripts/top_pdn.tcl
	$(call run_stage,$(TOP_ENV),flow/scripts/top_pdn.tcl,$(TOP_DIR)/logs/2_3_pdn.log)

$(TOP_DIR)/3_3_place.odb: $(TOP_DIR)/2_3_pdn.odb flow/scripts/place.tcl
	$(call run_stage,$(TOP_ENV),flow/scripts/place.tcl,$(TOP_DIR)/logs/3_place.log)

$(TOP_DIR)/reports/3_place.rpt: $(TOP_DIR)/3_3_place.odb flow/scripts/report.tcl
	$(call run_stage,$(TOP_ENV) STAGE_IN=3_3_place,flow/scripts/report.tcl,$(TOP_DIR)/logs/3_report.log)

place-top: $(TOP_DIR)/reports/3_place.rpt

# Static drop of the top grid with the engines' estimated power
ENGINE_POWER_MW ?= 25
TOP_POWER_MW    ?= 15
# Cells draw current only once they sit in rows, so the drop is taken on the
# placed database.
ir-top: $(TOP_DIR)/3_3_place.odb flow/scripts/top_ir.tcl
	$(call run_stage,$(TOP_ENV) STAGE_IN=3_3_place ENGINE_POWER_MW=$(ENGINE_POWER_MW) TOP_POWER_MW=$(TOP_POWER_MW),flow/scripts/top_ir.tcl,$(TOP_DIR)/logs/ir.log)

# ==============================================================================
# Floorplan check
# ==============================================================================

CHECK_ENV = ENGINE_ODB=$(ENGINE_DIR)/3_3_place.odb TOP_ODB=$(TOP_DIR)/3_3_place.odb \
  UTILIZATION=$(ENGINE_UTILIZATION) UTIL_TOLERANCE=$(ENGINE_UTIL_TOL) SCAN_STITCHED=$(SCAN_STITCHED)
SCAN_STITCHED ?= 0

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
