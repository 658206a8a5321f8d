# ------------------------------------------------------------------------------
# checks.mk: power intent, four-state and snapshot reset checks
# ------------------------------------------------------------------------------

KIT_LIBS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_DIR       = $(abspath $(BUILD))/checks
TOP_NETLIST    ?= $(ORFS_WORK)/results/ihp-sg13g2/azp_top/base/1_2_yosys.v
UPF_LIBERTY     = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_LIBS)/sg13g2_sram/lib/$(TOP_SRAM)_typ_1p20V_25C.lib \
                  $(ENGINE_VIEWS)/azp_engine_typ.lib
UPF_CHECK       = python3 scripts/check_upf.py --upf upf/azp_top.upf --liberty $(UPF_LIBERTY)

.PHONY: check-upf check-upf-bad fourstate-rtl fourstate-bad

# ==============================================================================
# Power intent
# ==============================================================================

# The synthesized top is checked until the final netlist exists, which is
# given as TOP_NETLIST.
check-upf: $(TOP_NETLIST)
	$(UPF_CHECK) --netlist $(TOP_NETLIST)

# Bad input: a copy of the netlist in which clamp u_clamp2 bit 5 is removed
# and its engine output drives the clamp's load directly
BYPASSED_CLAMP = u_clamp2.g_bit[5].u_gate

# Bad input: a copy in which a hold delay cell stands between an engine output
# and clamp u_clamp1 bit 3, as hold repair once put one on the final top
DELAYED_CLAMP  = u_clamp1.g_bit[3].u_gate
check-upf-bad: $(TOP_NETLIST)
	mkdir -p $(CHECK_DIR)
	perl -0pe 's/(?:\(\*[^*]*\*\)\s*)?sg13g2_and2_[12]\s+\\\Q$(BYPASSED_CLAMP)\E\s*\(\s*\.A\(([^()]+)\),\s*\.B\([^()]+\),\s*\.X\(([^()]+)\)\s*\);/assign $$2 = $$1;/' \
	  $(TOP_NETLIST) > $(CHECK_DIR)/bypassed_clamp.v
	if grep -qF '$(BYPASSED_CLAMP) ' $(CHECK_DIR)/bypassed_clamp.v; then \
	  echo "check-upf-bad: clamp $(BYPASSED_CLAMP) not found or not removed"; exit 1; fi
	$(UPF_CHECK) --netlist $(CHECK_DIR)/bypassed_clamp.v > $(CHECK_DIR)/bypassed_clamp.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^UPF CHECK|^error' $(CHECK_DIR)/bypassed_clamp.log; \
	  if [ $$status -eq 0 ]; then echo "check-upf-bad: the check passed a bypassed clamp"; exit 1; fi; \
	  grep -q '^UPF CHECK FAIL' $(CHECK_DIR)/bypassed_clamp.log || { echo "check-upf-bad: the check did not run"; exit 1; }
	@echo "check-upf-bad: the check failed on the bypassed clamp, as it must"
	perl -0pe 's/(sg13g2_and2_[12]\s+\\\Q$(DELAYED_CLAMP)\E\s*\(\s*\.A\()([^()]+)\)/wire delayed_engine_output;\n  sg13g2_dlygate4sd3_1 delayed_clamp_input (.A($$2), .X(delayed_engine_output));\n  $$1delayed_engine_output)/' \
	  $(TOP_NETLIST) > $(CHECK_DIR)/delayed_clamp.v
	grep -q 'delayed_clamp_input' $(CHECK_DIR)/delayed_clamp.v || { echo "check-upf-bad: clamp $(DELAYED_CLAMP) not found"; exit 1; }
	$(UPF_CHECK) --netlist $(CHECK_DIR)/delayed_clamp.v > $(CHECK_DIR)/delayed_clamp.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^UPF CHECK|^error' $(CHECK_DIR)/delayed_clamp.log; \
	  if [ $$status -eq 0 ]; then echo "check-upf-bad: the check passed a delay cell ahead of a clamp"; exit 1; fi; \
	  grep -q 'delayed_clamp_input pin A, not a clamp' $(CHECK_DIR)/delayed_clamp.log || { echo "check-upf-bad: the delay cell was not named"; exit 1; }
	@echo "check-upf-bad: the check failed on the delay cell ahead of a clamp, as it must"

# ==============================================================================
# Four-state simulation
# ==============================================================================

# The flops to watch are read from TOP_NETLIST and checked by register name in
# the RTL of the top. The run takes about 200 s alone and took 290 s beside
# the other CI steps, so the time limit is 900 s.
FOURSTATE_ENV = NETLIST=$(TOP_NETLIST) PDK_ROOT=$(PDK_ROOT) TIME_LIMIT=900

fourstate-rtl: $(TOP_NETLIST)
	$(FOURSTATE_ENV) OUT=$(CHECK_DIR)/fourstate_rtl tests/fourstate/run_fourstate.sh

# Bad input: the same bench with every clamp held open. It must fail by an
# unknown always-on flop, and any other end fails this target.
fourstate-bad: $(TOP_NETLIST)
	mkdir -p $(CHECK_DIR)
	$(FOURSTATE_ENV) OUT=$(CHECK_DIR)/fourstate_bad DEFINES=-DCLAMPS_OPEN tests/fourstate/run_fourstate.sh \
	  > $(CHECK_DIR)/fourstate_bad.log 2>&1; \
	  status=$$?; grep -E '^FOURSTATE|^run time' $(CHECK_DIR)/fourstate_bad.log; \
	  if [ $$status -eq 0 ]; then echo "fourstate-bad: the bench passed with the clamps open"; exit 1; fi; \
	  grep -q 'always-on flops unknown' $(CHECK_DIR)/fourstate_bad.log || { echo "fourstate-bad: the bench failed for another reason"; exit 1; }
	@echo "fourstate-bad: an unknown reached an always-on flop, as it must"

# ==============================================================================
# Status snapshot against a core reset
# ==============================================================================

# An RTL run of the top in which chosen status captures take a snapshot with
# bits cleared, as rst_n at the capture edge leaves it (review row R21). The
# build takes about 40 s on one thread and the run about 6 s.
SNAPSHOT_ENV = PDK_ROOT=$(PDK_ROOT) TIME_LIMIT=120 BUILD_JOBS=1

.PHONY: snapshot-reset snapshot-reset-bad

snapshot-reset:
	$(SNAPSHOT_ENV) OUT=$(CHECK_DIR)/snapshot_reset tests/snapshot/run_snapshot_reset.sh

# Bad input: a copy of the crossing whose NEXT_GROUP takes every snapshot
# without waiting for two to agree. The bench must read the corrupted value
# at exactly the injections read before the next capture (12 while rst_n is
# held), and the update one snapshot early at the two injections on a new
# group read after one capture, and fail for nothing else.
SNAPSHOT_BAD       = $(CHECK_DIR)/snapshot_reset_bad
SNAPSHOT_CORRUPTED = 4 5 6 7 10 12
SNAPSHOT_EARLY     = 1 2
SNAPSHOT_FAIL_LINE = ^SNAPSHOT RESET FAIL at [0-9.]+ ns: injection ([0-9]+): NEXT_GROUP 0x[0-9a-f]{2}

snapshot-reset-bad:
	rm -rf $(SNAPSHOT_BAD)
	mkdir -p $(SNAPSHOT_BAD)
	sed "s/^\(  assign progress_agrees = \)progress_previous == next_group_snapshot;$$/\11'b1;/" \
	  rtl/top/azp_ring_crossing.sv > $(SNAPSHOT_BAD)/azp_ring_crossing.sv
	grep -qx "  assign progress_agrees = 1'b1;" $(SNAPSHOT_BAD)/azp_ring_crossing.sv \
	  || { echo "snapshot-reset-bad: the agreement term was not found"; exit 1; }
	$(SNAPSHOT_ENV) OUT=$(SNAPSHOT_BAD)/run CROSSING=$(SNAPSHOT_BAD)/azp_ring_crossing.sv tests/snapshot/run_snapshot_reset.sh \
	  > $(SNAPSHOT_BAD)/run.log 2>&1; \
	  status=$$?; grep -E '^SNAPSHOT RESET|time' $(SNAPSHOT_BAD)/run.log; \
	  if [ $$status -eq 0 ]; then echo "snapshot-reset-bad: the bench passed without the agreement term"; exit 1; fi; \
	  corrupted=$$(sed -nE 's/$(SNAPSHOT_FAIL_LINE) is the corrupted value, .*/\1/p' $(SNAPSHOT_BAD)/run.log | sort -nu | xargs); \
	  early=$$(sed -nE 's/$(SNAPSHOT_FAIL_LINE) one snapshot early, .*/\1/p' $(SNAPSHOT_BAD)/run.log | sort -nu | xargs); \
	  others=$$(grep '^SNAPSHOT RESET FAIL at ' $(SNAPSHOT_BAD)/run.log | grep -cvE '$(SNAPSHOT_FAIL_LINE) (is the corrupted value|one snapshot early),'); \
	  test "$$corrupted" = "$(SNAPSHOT_CORRUPTED)" -a "$$early" = "$(SNAPSHOT_EARLY)" -a "$$others" = 0 \
	    && grep -q '^FIGURE injections 12$$' $(SNAPSHOT_BAD)/run.log \
	    || { echo "snapshot-reset-bad: the bench failed for another reason (corrupted value at $${corrupted:-none}, early at $${early:-none}, $$others other errors)"; exit 1; }
	@echo "snapshot-reset-bad: NEXT_GROUP showed the corrupted snapshot at injections $(SNAPSHOT_CORRUPTED), as it must"

# ==============================================================================
# Decap capacitance
# ==============================================================================

.PHONY: decap-capacitance
decap-capacitance: $(ENGINE_DIR)/6_final.def $(TOP_DIR)/6_final.def
	scripts/decap_capacitance.sh $(CHECK_DIR)/decap $(ENGINE_DIR)/6_final.def $(TOP_DIR)/6_final.def
