# ------------------------------------------------------------------------------
# signoff.mk: both levels to GDS, sign-off and the checks on final data
# ------------------------------------------------------------------------------

ENGINE_FINAL_NETLIST ?= $(ENGINE_DIR)/6_final.v
TOP_FINAL_NETLIST    ?= $(TOP_DIR)/6_final.v
export ENGINE_FINAL_NETLIST TOP_FINAL_NETLIST

# Steps in one group run side by side and the groups in turn. Every step runs
# even when another failed, and make signoff fails if any step failed. The
# engine is signed off ahead of the top, whose levels check reads its verdict.
SIGNOFF_GROUPS = "final-engine" \
                 "signoff-engine final-top" \
                 "signoff-top" \
                 "floorplan-check-final check-upf-final scan-shift-engine scan-shift-top scan-shift-bad" \
                 "flat-timing flat-timing-bad combined-ir combined-ir-bad" \
                 "bist-netlist bist-netlist-bad" \
                 "fourstate-netlist fourstate-netlist-bad"
SIGNOFF_LOG = $(abspath $(BUILD))/signoff_logs

.PHONY: signoff signoff-engine signoff-top floorplan-check-final check-upf-final
signoff:
	scripts/run_steps.sh $(SIGNOFF_LOG) $(SIGNOFF_GROUPS)

# A whole run of each level, into the command's own folder
signoff-engine: $(ENGINE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_engine.toml -j $(SIGNOFF_JOBS)

# The top's DRC takes each engine as a black box only once the engine's own
# run has passed. Read flat, its jobs took about 10 GB each, and two of six
# were stopped by the kernel for memory (run 036), so the top runs on four
# cores.
SIGNOFF_TOP_JOBS ?= 4

signoff-top: $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_top.toml -j $(SIGNOFF_TOP_JOBS)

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
