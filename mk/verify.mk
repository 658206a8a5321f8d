# ------------------------------------------------------------------------------
# verify.mk: model, benches and sign-off runs of the function
# ------------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 14
SRAM_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIGNOFF_OUT   = $(abspath $(BUILD))/signoff

# ==============================================================================
# Reference model
# ==============================================================================

.PHONY: model-check model-report cases cases-check
model-check:
	python3 model/checks.py

model-report:
	python3 model/sfdr.py

cases:
	python3 model/gen_cases.py

# The committed cases must be exactly what the generator writes today.
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# ==============================================================================
# Engine bench at every accepted FFT_LENGTH
# ==============================================================================

ENGINE_BENCH_FILES = rtl/engine/azp_engine_pkg.sv \
                     $(filter-out rtl/engine/azp_engine_pkg.sv,$(wildcard rtl/engine/*.sv)) \
                     rtl/lib/azp_sram_256x32.sv rtl/lib/azp_reset_sync.sv rtl/lib/azp_clock_gate.sv \
                     tb/models/sg13g2_slgcp_1.sv \
                     $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     tb/engine/azp_engine_tb.sv
ENGINE_LENGTHS     = 8 16 32
ENGINE_TESTS       = fullrate stalls bist burst spaced handover slowoutput heldoutput

.PHONY: bench-engine
bench-engine: $(foreach n,$(ENGINE_LENGTHS),bench-engine-$(n))

bench-engine-%:
	rm -rf $(BUILD)/bench/engine_n$*
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 -GFFT_LENGTH=$* -DENGINE_LENGTH=$* -DFUNCTIONAL \
	  --top-module azp_engine_tb -Mdir $(BUILD)/bench/engine_n$* $(ENGINE_BENCH_FILES) \
	  > $(BUILD)/bench/engine_n$*.build.log 2>&1
	@for test in $(ENGINE_TESTS); do \
	  $(BUILD)/bench/engine_n$*/Vazp_engine_tb +test=$$test > $(BUILD)/bench/engine_n$*_$$test.log 2>&1; \
	  grep -q '^BENCH PASS' $(BUILD)/bench/engine_n$*_$$test.log && ! grep -q 'BENCH FAIL' $(BUILD)/bench/engine_n$*_$$test.log \
	    || { echo "engine bench FFT_LENGTH $* $$test failed"; tail -5 $(BUILD)/bench/engine_n$*_$$test.log; exit 1; }; \
	  echo "engine bench FFT_LENGTH $* $$test passed"; \
	done

# ==============================================================================
# Sign-off runs of the function
# ==============================================================================

.PHONY: signoff-function signoff-function-top signoff-function-engine
signoff-function: signoff-function-top signoff-function-engine

signoff-function-top:
	$(SIGNOFF) run signoff/azp_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_top

signoff-function-engine:
	$(SIGNOFF) run signoff/azp_engine.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_engine
