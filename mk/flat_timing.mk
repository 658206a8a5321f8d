# ------------------------------------------------------------------------------
# flat_timing.mk: flat timing of the top with its engines
# ------------------------------------------------------------------------------

ENGINE_FINAL_NETLIST ?= $(ENGINE_DIR)/6_final.v
TOP_FINAL_NETLIST    ?= $(TOP_DIR)/6_final.v

# The sign-off command writes each level's parasitics into its own folder
# under the project's build, whatever BUILD is.
ENGINE_SPEF_DIR ?= $(abspath build/signoff/azp_engine/parasitics)
TOP_SPEF_DIR    ?= $(abspath build/signoff/azp_top/parasitics)

FLAT_DIR         = $(abspath $(BUILD))/flat_timing
FLAT_MODES      ?= func engines_off scan_shift mbist
FLAT_CORNERS    ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_JOBS       ?= 2
FLAT_THREADS    ?= 2
FLAT_TIME_LIMIT ?= 3600

# Liberty by corner: the kit's standard-cell views (revision 0.1.4), which
# the flow and the sign-off command read as well
FLAT_STDCELL_DIR ?= $(KIT_STDCELL_LIB)

# The kit characterises its SRAMs fast at -55 C only, so the fast corner
# takes that view beside the standard cells at -40 C.
flat_sram_corner = $(if $(filter fast_%,$(1)),fast_1p32V_m55C,$(1))
flat_liberty     = $(FLAT_STDCELL_DIR)/sg13g2_stdcell_$(1).lib \
                   $(foreach sram,$(ENGINE_SRAM) $(TOP_SRAM),$(SRAM_DIR)/lib/$(sram)_$(call flat_sram_corner,$(1)).lib)

# $(1) output folder, $(2) engine SPEF folder, $(3) modes, $(4) corners,
# $(5) top SPEF folder if not the sign-off command's
flat_timing = FLAT_DIR=$(1) ENGINE_SPEF_DIR=$(2) TOP_SPEF_DIR=$(or $(5),$(TOP_SPEF_DIR)) \
  FLAT_MODES="$(3)" FLAT_CORNERS="$(4)" \
  ENGINE_NETLIST=$(abspath $(ENGINE_FINAL_NETLIST)) TOP_NETLIST=$(abspath $(TOP_FINAL_NETLIST)) \
  CONSTRAINTS=$(abspath constraints) FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) FLAT_TIME_LIMIT=$(FLAT_TIME_LIMIT) \
  $(foreach corner,$(4),LIBERTY_$(corner)="$(call flat_liberty,$(corner))") \
  scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@$(call flat_timing,$(FLAT_DIR),$(ENGINE_SPEF_DIR),$(FLAT_MODES),$(FLAT_CORNERS))

# Bad input: the engine's slow SPEF with every capacitance multiplied by 20,
# timed in func at the slow corner. The check must fail on setup, and a
# missing input, a reader warning or a tool error fails this target.
FLAT_BAD_DIR    = $(FLAT_DIR)/bad
FLAT_BAD_FACTOR = 20
flat-timing-bad:
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)/engine
	awk -v factor=$(FLAT_BAD_FACTOR) \
	  '/^\*D_NET/ { $$3 *= factor } /^\*(CONN|RES|INDUC|END)/ { caps = 0 } caps && NF >= 3 { $$NF *= factor } /^\*CAP/ { caps = 1 } { print }' \
	  $(ENGINE_SPEF_DIR)/slow_1p08V_125C.spef > $(FLAT_BAD_DIR)/engine/slow_1p08V_125C.spef
	$(call flat_timing,$(FLAT_BAD_DIR)/run,$(FLAT_BAD_DIR)/engine,func,slow_1p08V_125C) > $(FLAT_BAD_DIR)/run.log 2>&1; \
	  status=$$?; cat $(FLAT_BAD_DIR)/run.log; \
	  if [ $$status -eq 0 ]; then echo "flat-timing-bad: the check passed the damaged engine SPEF"; exit 1; fi; \
	  grep -E '^func .*FAIL \(([a-z]+ )*setup' $(FLAT_BAD_DIR)/run.log | grep -vqE 'missing|error|parasitics|no-result|exit-|warning' || \
	    { echo "flat-timing-bad: the check failed for another reason"; exit 1; }
	@echo "flat-timing-bad: the check failed on setup with the damaged engine SPEF, as it must"

# ==============================================================================
# Timing with fill
# ==============================================================================

# The sign-off command extracts from the database, which holds no fill. Each
# level is extracted here twice by one script, once with the metal fill of
# its GDS as a grounded net and once without, and timed flat and, for the
# engine, alone. The fill's load must not take either level's setup below
# release 1.0's figures without fill.
FILL_TIMING_DIR    = $(abspath $(BUILD))/fill_timing
FILL_ENGINE_FLOOR ?= 0.175
FILL_TOP_FLOOR    ?= 0.080

# $(1) level, $(2) GDS, $(3) odb, $(4) output folder, $(5) with fill (1 or 0)
fill_parasitics = mkdir -p $(4) && \
  { [ "$(5)" = 0 ] || klayout -b -r scripts/fill_shapes.py -rd gds=$(2) -rd cell=$(1) -rd output=$(4)/shapes.txt; } && \
  FILL_ODB=$(3) FILL_SHAPES=$(if $(filter 1,$(5)),$(4)/shapes.txt) FILL_SPEF_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
    openroad -no_init -no_splash -threads $(FILL_THREADS) -exit scripts/fill_parasitics.tcl > $(4)/extract.log 2>&1

# $(1) output folder, $(2) engine SPEF folder, $(3) mode, $(4) corner
engine_timing = mkdir -p $(1) && LEVEL=azp_engine LEVEL_OUT=$(1) LEVEL_NETLIST=$(abspath $(ENGINE_FINAL_NETLIST)) \
  LEVEL_SPEF=$(2)/$(4).spef LEVEL_LIBERTY="$(FLAT_STDCELL_DIR)/sg13g2_stdcell_$(4).lib $(SRAM_DIR)/lib/$(ENGINE_SRAM)_$(call flat_sram_corner,$(4)).lib" \
  LEVEL_SDC="$(abspath constraints/azp_engine.$(3).sdc constraints/azp_engine.environment.sdc constraints/azp_engine.ports.sdc)" \
  sta -no_init -no_splash -threads $(FILL_THREADS) -exit scripts/level_timing.tcl > $(1)/session.log 2>&1

# $(1) variant folder, $(2) with fill
define fill_variant
	$(call fill_parasitics,azp_engine,$(ENGINE_DIR)/6_final.gds,$(ENGINE_DIR)/6_final.odb,$(1)/azp_engine,$(2))
	$(call fill_parasitics,azp_top,$(TOP_DIR)/6_final.gds,$(TOP_DIR)/6_final.odb,$(1)/azp_top,$(2))
	$(call flat_timing,$(1)/flat,$(1)/azp_engine,$(FLAT_MODES),$(FLAT_CORNERS),$(1)/azp_top) > $(1)/flat.log 2>&1 || true
	$(foreach mode,func mbist,$(foreach corner,$(FLAT_CORNERS),
	$(call engine_timing,$(1)/engine/$(mode)/$(corner),$(1)/azp_engine,$(mode),$(corner)) || true))
endef

.PHONY: fill-timing fill-timing-bad
fill-timing:
	rm -rf $(FILL_TIMING_DIR)
	$(call fill_variant,$(FILL_TIMING_DIR)/fill,1)
	$(call fill_variant,$(FILL_TIMING_DIR)/bare,0)
	scripts/fill_timing_verdict.sh $(FILL_TIMING_DIR) $(FILL_ENGINE_FLOOR) $(FILL_TOP_FLOOR)

# Bad input: the GDS before the fill stage. Its shapes file is empty, and
# the extraction must stop rather than time the level as if filled.
fill-timing-bad:
	rm -rf $(FILL_TIMING_DIR)/bad
	if $(call fill_parasitics,azp_engine,$(ENGINE_DIR)/6_nofill.gds,$(ENGINE_DIR)/6_final.odb,$(FILL_TIMING_DIR)/bad,1); then \
	  echo "fill-timing-bad: an engine GDS without fill was extracted as filled"; exit 1; fi
	grep -q "no fill shapes" $(FILL_TIMING_DIR)/bad/extract.log || { echo "fill-timing-bad: the extraction failed for another reason"; exit 1; }
	@echo "fill-timing-bad: the extraction stopped on a GDS without fill, as it must"
