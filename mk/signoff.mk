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

signoff-top: $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/azp_top.toml -j $(SIGNOFF_JOBS)

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check CHECK_STAGE=6_final

check-upf-final:
	$(MAKE) --no-print-directory check-upf check-upf-bad TOP_NETLIST=$(TOP_FINAL_NETLIST)
