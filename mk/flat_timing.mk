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

# Liberty by corner
# The flow and the sign-off command read the platform's copy of the
# standard-cell views, so this check does too. The kit's own views are a
# later revision that times the same paths about 3% slower
# (FLAT_STDCELL_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib).
FLAT_STDCELL_DIR ?= $(PLATFORM_DIR)/lib

# The kit characterises its SRAMs fast at -55 C only, so the fast corner
# takes that view beside the standard cells at -40 C.
flat_sram_corner = $(if $(filter fast_%,$(1)),fast_1p32V_m55C,$(1))
flat_liberty     = $(FLAT_STDCELL_DIR)/sg13g2_stdcell_$(1).lib \
                   $(foreach sram,$(ENGINE_SRAM) $(TOP_SRAM),$(SRAM_DIR)/lib/$(sram)_$(call flat_sram_corner,$(1)).lib)

# $(1) output folder, $(2) engine SPEF folder, $(3) modes, $(4) corners
flat_timing = FLAT_DIR=$(1) ENGINE_SPEF_DIR=$(2) TOP_SPEF_DIR=$(TOP_SPEF_DIR) \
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
