# ------------------------------------------------------------------------------
# netlist_sims.mk: scan shift and memory BIST on the final netlists
# ------------------------------------------------------------------------------

ENGINE_FINAL_NETLIST ?= $(ENGINE_DIR)/6_final.v
TOP_FINAL_NETLIST    ?= $(TOP_DIR)/6_final.v
ENGINE_SCAN_REPORT   ?= $(ENGINE_DIR)/reports/scan_chains.rpt
TOP_SCAN_REPORT      ?= $(TOP_DIR)/reports/scan_chains.rpt

NETLIST_SIMS = $(abspath $(BUILD))/netlist_sims
SIM_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS    = $(NETLIST_SIMS)/models/sg13g2_cells.v
SIM_MODELS   = $(SIM_CELLS) tb/models/sg13g2_slgcp_1.sv \
               $(SIM_KIT)/sg13g2_sram/verilog/$(ENGINE_SRAM).v $(SIM_KIT)/sg13g2_sram/verilog/$(TOP_SRAM).v

SCAN_ENV = PDK_ROOT=$(PDK_ROOT) CELL_MODELS=$(SIM_CELLS) \
  ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) ENGINE_REPORT=$(ENGINE_SCAN_REPORT) \
  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_REPORT=$(TOP_SCAN_REPORT)
BIST_ENV = PDK_ROOT=$(PDK_ROOT) CELL_MODELS=$(SIM_CELLS) \
  ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST)

.PHONY: scan-shift-engine scan-shift-top scan-shift-bad scan-shift-switch-bad bist-netlist bist-netlist-bad

# ==============================================================================
# Cell models
# ==============================================================================

# Generated from the typical Liberty at every clean build, never committed
$(SIM_CELLS): tests/gatesim/cell_models.sh
	tests/gatesim/cell_models.sh $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@

# ==============================================================================
# Scan shift
# ==============================================================================

scan-shift-engine: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST)
	$(SCAN_ENV) LEVEL=engine OUT=$(NETLIST_SIMS)/scan_engine tests/scan/run_scan.sh

scan-shift-top: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	$(SCAN_ENV) LEVEL=top OUT=$(NETLIST_SIMS)/scan_top tests/scan/run_scan.sh

# Bad inputs: two copies of the engine netlist with one pin of flop 600 of
# chain 2 tied low. With its scan input tied, the trace must refuse the chain.
# With its scan enable tied, the trace passes and the simulation must lose
# chain 2 alone.
SCAN_BAD = $(NETLIST_SIMS)/scan_bad
SCAN_CUT = --listing $(SCAN_BAD)/chains.txt --chain 2 --position 600

scan-shift-bad: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST)
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	python3 tests/scan/scan_chains.py --models $(SIM_MODELS) --engine $(ENGINE_FINAL_NETLIST) \
	  --engine-report $(ENGINE_SCAN_REPORT) --out $(SCAN_BAD)/chains > $(SCAN_BAD)/chains.log \
	  || { cat $(SCAN_BAD)/chains.log; exit 1; }
	python3 tests/scan/cut_chain.py --netlist $(ENGINE_FINAL_NETLIST) $(SCAN_CUT) --pin SCD --out $(SCAN_BAD)/scan_input_tied.v
	python3 tests/scan/cut_chain.py --netlist $(ENGINE_FINAL_NETLIST) $(SCAN_CUT) --pin SCE --out $(SCAN_BAD)/scan_enable_tied.v
	$(SCAN_ENV) LEVEL=engine ENGINE_NETLIST=$(SCAN_BAD)/scan_input_tied.v OUT=$(SCAN_BAD)/scan_input_tied \
	  tests/scan/run_scan.sh > $(SCAN_BAD)/scan_input_tied.log 2>&1; \
	  status=$$?; grep -E 'FAIL' $(SCAN_BAD)/scan_input_tied.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-bad: the check passed a chain with a tied scan input"; exit 1; fi; \
	  grep -q '^SCAN CHAINS FAIL chain 2: scan path tied to constant 0' $(SCAN_BAD)/scan_input_tied.log \
	    || { echo "scan-shift-bad: the check failed for another reason on the tied scan input"; exit 1; }
	$(SCAN_ENV) LEVEL=engine ENGINE_NETLIST=$(SCAN_BAD)/scan_enable_tied.v OUT=$(SCAN_BAD)/scan_enable_tied \
	  tests/scan/run_scan.sh > $(SCAN_BAD)/scan_enable_tied.log 2>&1; \
	  status=$$?; grep -E 'FAIL|time' $(SCAN_BAD)/scan_enable_tied.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-bad: the check passed a chain with a tied scan enable"; exit 1; fi; \
	  grep -q '^SCAN SHIFT FAIL chain 2 shift: pattern lost' $(SCAN_BAD)/scan_enable_tied.log \
	    && ! grep -q '^SCAN SHIFT FAIL chain [013] ' $(SCAN_BAD)/scan_enable_tied.log \
	    || { echo "scan-shift-bad: the check failed for another reason on the tied scan enable"; exit 1; }
	@echo "scan-shift-bad: the trace refused the tied scan input and the simulation lost chain 2 alone, as they must"

# Bad input: a copy of the top netlist in which the gate that brings scan_mode
# into az_switch_en has that input tied to its value with scan_mode low. The
# enable then follows its scan flop, and the bench must see it fall, and power
# good with it, in both runs, while every chain still shifts.
SCAN_SWITCH_BAD = $(NETLIST_SIMS)/scan_switch_bad
SWITCH_OTHER    = ^SCAN SHIFT FAIL (?!az_switch_en|az_power_good|supply:|\d+ errors)

scan-shift-switch-bad: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	rm -rf $(SCAN_SWITCH_BAD)
	mkdir -p $(SCAN_SWITCH_BAD)
	python3 tests/scan/switch_scan_term.py --models $(SIM_MODELS) --engine $(ENGINE_FINAL_NETLIST) \
	  --netlist $(TOP_FINAL_NETLIST) --out $(SCAN_SWITCH_BAD)/switch_term_tied.v
	$(SCAN_ENV) LEVEL=top TOP_NETLIST=$(SCAN_SWITCH_BAD)/switch_term_tied.v OUT=$(SCAN_SWITCH_BAD)/run \
	  tests/scan/run_scan.sh > $(SCAN_SWITCH_BAD)/run.log 2>&1; \
	  status=$$?; grep -E 'FAIL|time' $(SCAN_SWITCH_BAD)/run.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-switch-bad: the check passed a switch enable without its scan term"; exit 1; fi; \
	  grep -q '^SCAN SHIFT FAIL see ' $(SCAN_SWITCH_BAD)/run.log \
	    || { echo "scan-shift-switch-bad: the bench did not run to its verdict"; exit 1; }; \
	  for seed in 1 2; do \
	    log=$(SCAN_SWITCH_BAD)/run/run_$$seed.log; \
	    grep -q '^SCAN SHIFT FAIL az_switch_en . with scan_mode high' $$log \
	      && grep -q '^SCAN SHIFT FAIL az_power_good 0' $$log \
	      && ! grep -qP '$(SWITCH_OTHER)' $$log \
	      || { echo "scan-shift-switch-bad: seed $$seed failed for another reason, see $$log"; exit 1; }; \
	  done
	@echo "scan-shift-switch-bad: az_switch_en fell in scan and power good with it, as they must"

# ==============================================================================
# Memory BIST
# ==============================================================================

bist-netlist: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	$(BIST_ENV) OUT=$(NETLIST_SIMS)/bist tests/gatesim/run_bist.sh

# Bad input: data bit 13 of engine 2's bank 1 (SRAM 5) reads as 0. BIST must
# report SRAM 5 as failed and every other SRAM as passed.
BIST_BAD = $(NETLIST_SIMS)/bist_bad

bist-netlist-bad: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	mkdir -p $(NETLIST_SIMS)
	$(BIST_ENV) STUCK_SRAM='u_engine2.*g_bank[1]*' STUCK_BIT=13 OUT=$(BIST_BAD) tests/gatesim/run_bist.sh \
	  > $(BIST_BAD).log 2>&1; \
	  status=$$?; grep -E '^BIST|^note|time' $(BIST_BAD).log; \
	  if [ $$status -eq 0 ]; then echo "bist-netlist-bad: BIST passed with a stuck bit"; exit 1; fi; \
	  test $$(grep -c '^note: .*u_engine2\..*reads data bit 13 stuck at 0' $(BIST_BAD).log) -eq 1 \
	    || { echo "bist-netlist-bad: the stuck bit was not placed in exactly one SRAM"; exit 1; }; \
	  grep -q '^BIST FAIL with engines on: SRAM 5 (engine 2 bank 1) failed' $(BIST_BAD).log \
	    && test $$(grep -c '^BIST FAIL with' $(BIST_BAD).log) -eq 1 \
	    || { echo "bist-netlist-bad: BIST failed for another reason"; exit 1; }
	@echo "bist-netlist-bad: BIST reported SRAM 5 (engine 2 bank 1) alone as failed, as it must"

# ==============================================================================
# Memory BIST guard cycles
# ==============================================================================

.PHONY: bist-guard bist-guard-bad

bist-guard: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	$(BIST_ENV) OUT=$(NETLIST_SIMS)/bist_guard tests/gatesim/run_bist_guard.sh

# Bad input: a copy of the top netlist in which A_MEN of parameter table 1
# (SRAM 9) is its enable ORed with A_BIST_EN. The check must fail at SRAM 9
# alone, on A_MEN after each rise and before each fall, while the march
# itself still passes.
BIST_GUARD_BAD = $(NETLIST_SIMS)/bist_guard_bad
GUARD_MISS     = ^guard miss SRAM 9 \(parameter table 1\): A_MEN high at the edge
GUARD_MISS_OK  = $(GUARD_MISS) (after A_BIST_EN rose|before A_BIST_EN fell),

bist-guard-bad: $(SIM_CELLS) $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	rm -rf $(BIST_GUARD_BAD)
	mkdir -p $(BIST_GUARD_BAD)
	python3 tests/gatesim/break_bist_guard.py --netlist $(TOP_FINAL_NETLIST) \
	  --instance 'u_param_table.g_table[1].u_sram.u_macro' --out $(BIST_GUARD_BAD)/table_1_men.v
	$(BIST_ENV) TOP_NETLIST=$(BIST_GUARD_BAD)/table_1_men.v OUT=$(BIST_GUARD_BAD)/run tests/gatesim/run_bist_guard.sh \
	  > $(BIST_GUARD_BAD)/run.log 2>&1; \
	  status=$$?; cat $(BIST_GUARD_BAD)/run.log; \
	  if [ $$status -eq 0 ]; then echo "bist-guard-bad: the check passed A_MEN high next to A_BIST_EN changes"; exit 1; fi; \
	  test "$$(tail -n 1 $(BIST_GUARD_BAD)/run.log)" = "BIST GUARD FAIL at SRAM 9" \
	    && grep -q '^bench: BIST PASS' $(BIST_GUARD_BAD)/run.log \
	    && grep -qE '$(GUARD_MISS) after A_BIST_EN rose,' $(BIST_GUARD_BAD)/run.log \
	    && grep -qE '$(GUARD_MISS) before A_BIST_EN fell,' $(BIST_GUARD_BAD)/run.log \
	    && ! grep '^guard miss ' $(BIST_GUARD_BAD)/run.log | grep -qvE '$(GUARD_MISS_OK)' \
	    || { echo "bist-guard-bad: the check failed for another reason"; exit 1; }
	@echo "bist-guard-bad: the check failed at SRAM 9 alone, on A_MEN next to A_BIST_EN changes, as it must"
