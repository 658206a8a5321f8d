# ------------------------------------------------------------------------------
# signoff.mk: both levels to GDS, sign-off and the checks on final data
# ------------------------------------------------------------------------------

ENGINE_FINAL_NETLIST ?= $(ENGINE_DIR)/6_final.v
TOP_FINAL_NETLIST    ?= $(TOP_DIR)/6_final.v
export ENGINE_FINAL_NETLIST TOP_FINAL_NETLIST

# Steps in one group run side by side and the groups in turn; a step a+b runs
# b after a in one slot. Every step runs even when another failed, and make
# signoff fails if any step failed. The engine is built alone, on 14 threads.
# It is signed off while the top is built on its views, and the top's levels
# check reads the engine's verdict. The strict antenna deck on the top's GDS
# is the longest check (81 min in run 044), so everything else that reads the
# final top runs beside it: the top's sign-off and then the checks that read
# its analyses, the hand-off views and their read-back, and the simulations
# of the final netlists, each followed by its bad input, and the timing of
# both levels with their fill.
SIGNOFF_GROUPS = "final-engine" \
                 "signoff-engine final-top" \
                 "antenna-strict-top \
                  signoff-top+combined-ir+combined-ir-bad+flat-timing+flat-timing-bad \
                  abstract-top+handoff-check+handoff-check-bad \
                  scan-shift-top+scan-shift-switch-bad scan-shift-engine+scan-shift-bad \
                  bist-netlist+bist-netlist-bad+bist-guard+bist-guard-bad \
                  fourstate-netlist+fourstate-netlist-bad \
                  floorplan-check-final+check-upf-final+antenna-strict-bad \
                  fill-timing+fill-timing-bad+decap-capacitance"
SIGNOFF_LOG = $(abspath $(BUILD))/signoff_logs

.PHONY: signoff signoff-engine signoff-top floorplan-check-final check-upf-final
signoff:
	scripts/run_steps.sh $(SIGNOFF_LOG) $(SIGNOFF_GROUPS)

# A whole run of each level, into the command's own folder. The engine's run
# shares the machine with the top's eight-thread build. A release candidate
# is run with SIGNOFF_RECORD=--record, which writes its figures into
# runs/signoff.csv; without it the runs compare their figures with that file.
SIGNOFF_ENGINE_JOBS ?= 6
SIGNOFF_RECORD      ?=

signoff-engine: $(ENGINE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_engine.toml -j $(SIGNOFF_ENGINE_JOBS) $(SIGNOFF_RECORD)

# The top's DRC takes each engine as a black box only once the engine's own
# run has passed. Read flat, its jobs took about 10 GB each, and two of six
# were stopped by the kernel for memory (run 036), so the top runs on four
# cores.
SIGNOFF_TOP_JOBS ?= 4

signoff-top: $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD)

# The kit's extra DRC rules on the signed-off layouts, each in a run of its
# own after make signoff. The top's run needs the engine's passed run.
.PHONY: drc-extra drc-extra-engine drc-extra-top
drc-extra: drc-extra-engine drc-extra-top

drc-extra-engine: $(ENGINE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_engine.extra_drc.toml --only drc -j $(SIGNOFF_TOP_JOBS)

drc-extra-top: $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_top.extra_drc.toml --only drc -j $(SIGNOFF_TOP_JOBS)

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check CHECK_STAGE=6_final

check-upf-final:
	$(MAKE) --no-print-directory check-upf check-upf-bad TOP_NETLIST=$(TOP_FINAL_NETLIST)

# ==============================================================================
# Combined drop
# ==============================================================================

# Each level's sign-off run analyses its rails at the workload's power. The
# worst drops of both levels are added and scaled to 1.25 times that power.
SIGNOFF_RESULTS = $(abspath build/signoff)
COMBINED_IR     = python3 scripts/combined_ir.py --top $(SIGNOFF_RESULTS)/azp_top --engine $(SIGNOFF_RESULTS)/azp_engine

.PHONY: combined-ir combined-ir-bad
combined-ir:
	$(COMBINED_IR)

# Bad input: the same analyses at 1,000 times the workload's power
combined-ir-bad:
	$(COMBINED_IR) --scale 1000 > $(abspath $(BUILD))/combined_ir_bad.log 2>&1; \
	  status=$$?; cat $(abspath $(BUILD))/combined_ir_bad.log; \
	  if [ $$status -eq 0 ]; then echo "combined-ir-bad: the check passed at 1,000 times the power"; exit 1; fi; \
	  grep -q '^COMBINED IR FAIL over the limit' $(abspath $(BUILD))/combined_ir_bad.log \
	    || { echo "combined-ir-bad: the check failed for another reason"; exit 1; }
	@echo "combined-ir-bad: the check failed at 1,000 times the power, as it must"

# ==============================================================================
# Strict antenna deck
# ==============================================================================

# The kit's deck lets a diode or driver that only a higher metal joins protect
# the lower ones, and the sign-off command's antenna check reads the engines'
# inputs only through the gate areas of their abstract. A copy of the kit's deck
# that counts a diode only once the metal so far reaches it is run on the
# top's GDS, engines included. Gates up to a ratio of 220 against the rule's
# 200 are listed and not failed, as the sign-off command's notes on this kit
# allow for this copy.
ANTENNA_DECKS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR    = $(abspath $(BUILD))/antenna_strict
ANTENNA_VERDICT = python3 scripts/antenna_strict.py --limit 200 --tolerated 220

.PHONY: antenna-strict-top antenna-strict-bad
antenna-strict-top:
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc && grep -q 'area(d) > 0.16 ? 0 : area' $(ANTENNA_DIR)/strict.drc \
	  || { echo "antenna-strict-top: the kit's deck no longer takes the edits"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(TOP_DIR)/6_final.gds -rd topcell=azp_top \
	  -rd report=$(ANTENNA_DIR)/azp_top.lyrdb > $(ANTENNA_DIR)/azp_top.log 2>&1
	$(ANTENNA_VERDICT) --lyrdb $(ANTENNA_DIR)/azp_top.lyrdb

# Bad input: a report with one gate at a ratio of 221.5
antenna-strict-bad:
	$(ANTENNA_VERDICT) --lyrdb tests/antenna/over_ratio.lyrdb > $(abspath $(BUILD))/antenna_strict_bad.log 2>&1; \
	  status=$$?; cat $(abspath $(BUILD))/antenna_strict_bad.log; \
	  if [ $$status -eq 0 ]; then echo "antenna-strict-bad: the check passed a gate at 221.5"; exit 1; fi; \
	  grep -q '^ANTENNA STRICT FAIL$$' $(abspath $(BUILD))/antenna_strict_bad.log \
	    || { echo "antenna-strict-bad: the check failed for another reason"; exit 1; }
	@echo "antenna-strict-bad: the check failed on a gate at 221.5, as it must"

# ==============================================================================
# Density
# ==============================================================================

# The kit's density rules on each final layout with its fill, in a run of
# its own. The engine alone has no TopMetal2, whose global minimum the top's
# straps meet over it, so its run misses TM2.c and nothing else.
.PHONY: density density-engine density-top
density: density-engine density-top

density-engine: $(ENGINE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_engine.density.toml --only drc -j $(SIGNOFF_TOP_JOBS)

density-top: $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_top.density.toml --only drc -j $(SIGNOFF_TOP_JOBS)
