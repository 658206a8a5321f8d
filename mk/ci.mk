# ------------------------------------------------------------------------------
# ci.mk: the test command of the README
# ------------------------------------------------------------------------------

# Each step runs to its end even when an earlier one failed, and the summary
# line counts them. make ci fails if any step failed.
CI_STEPS ?= ci-function-top ci-function-engine ci-model ci-bench-engine ci-flow-engine ci-early-engine ci-early-top ci-floorplan
CI_LOG    = $(abspath $(BUILD))/ci

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  echo "$$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|passed|failed' $(CI_LOG)/$$step.log | grep -v '^make' | tail -12 | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-top:
	$(SIGNOFF) run signoff/azp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top

ci-function-engine:
	$(SIGNOFF) run signoff/azp_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_engine

ci-model: model-check cases-check

ci-bench-engine: bench-engine
