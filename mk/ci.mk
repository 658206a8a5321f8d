# ------------------------------------------------------------------------------
# ci.mk: the test command of the README
# ------------------------------------------------------------------------------

# Steps in one group run side by side; the groups run in turn. Every step
# runs even when another failed, and make ci fails if any step failed.
CI_GROUPS = "ci-function-top ci-function-engine ci-flow-engine" \
            "ci-top-netlist ci-model ci-bench-engine ci-early-engine" \
            "ci-early-top check-upf check-upf-bad fourstate-rtl fourstate-bad snapshot-reset+snapshot-reset-bad" \
            "ci-floorplan"
CI_LOG    = $(abspath $(BUILD))/ci

.PHONY: ci ci-function-top ci-function-engine ci-model ci-bench-engine
ci:
	scripts/run_steps.sh $(CI_LOG) $(CI_GROUPS)

ci-function-top:
	$(SIGNOFF) run signoff/azp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top

ci-function-engine:
	$(SIGNOFF) run signoff/azp_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_engine

ci-model: model-check cases-check

ci-bench-engine: bench-engine
