# ------------------------------------------------------------------------------
# fourstate_netlist.mk: four-state simulation of the final netlists
# ------------------------------------------------------------------------------

ENGINE_FINAL_NETLIST ?= $(ENGINE_DIR)/6_final.v
TOP_FINAL_NETLIST    ?= $(TOP_DIR)/6_final.v

# The time-out only catches a hung simulation. The run took 681 s alone in
# run 044 and timed out at 1,200 s beside the last group of make signoff in
# run 062, on a machine then about half as fast.
FOURSTATE_NETLIST_DIR = $(abspath $(BUILD))/fourstate_netlist
FOURSTATE_NETLIST_RUN = ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) PDK_ROOT=$(PDK_ROOT) TIME_LIMIT=3000 \
                        tests/fourstate_netlist/run_fourstate_netlist.sh

.PHONY: fourstate-netlist fourstate-netlist-bad

# Top and engine netlists at gate level, all four engines
fourstate-netlist: $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	TOP_NETLIST=$(TOP_FINAL_NETLIST) OUT=$(FOURSTATE_NETLIST_DIR)/final $(FOURSTATE_NETLIST_RUN)

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each bad input is a copy of the top netlist with one edit, and the bench
# must stop on an unknown always-on flop. Any other end fails the target.
#   bypassed_clamp  the clamp of engine 1's cell_valid replaced by a wire
#   unreset_flop    the POWER_LOSS status flop without reset
#   sync_loss       the loss flag without its asynchronous set from
#                   az_power_good, so the clamps close only through the
#                   synchronizer and the sequencer
BAD_CLAMP      = u_clamp1.g_bit[17].u_gate
BAD_UNRESET    = u_power_seq.power_loss$$_DFFE_PN0P_
BAD_LOSS_FLAG  = u_power_seq.loss_flag$$_DFFE_PN1P_

# $(1) instance, $(2) net for its RESET_B, $(3) edited netlist
rewire_reset = INSTANCE='$(1)' NET="$(2)" \
  perl -0pe 's/(\\\Q$$ENV{INSTANCE}\E\s*\([^;]*?\.RESET_B\()[^()]+\)/$${1}$$ENV{NET})/' $(TOP_FINAL_NETLIST) > $(3); \
  if cmp -s $(TOP_FINAL_NETLIST) $(3); then echo 'fourstate-netlist-bad: flop $(1) not found'; exit 1; fi

# $(1) name of the bad input
fourstate_netlist_bad = \
  TOP_NETLIST=$(FOURSTATE_NETLIST_DIR)/$(1).v OUT=$(FOURSTATE_NETLIST_DIR)/$(1) $(FOURSTATE_NETLIST_RUN) \
    > $(FOURSTATE_NETLIST_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^FOURSTATE|^run time' $(FOURSTATE_NETLIST_DIR)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "fourstate-netlist-bad: the bench passed $(1)"; exit 1; fi; \
  grep -q 'always-on flops unknown' $(FOURSTATE_NETLIST_DIR)/$(1).log \
    || { echo "fourstate-netlist-bad: $(1) failed for another reason"; exit 1; }; \
  echo "fourstate-netlist-bad: an unknown reached an always-on flop with $(1), as it must"

fourstate-netlist-bad: $(ENGINE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	mkdir -p $(FOURSTATE_NETLIST_DIR)
	INSTANCE='$(BAD_CLAMP)' perl -0pe 's/(?:\(\*[^*]*\*\)\s*)?sg13g2_and2_[12]\s+\\\Q$$ENV{INSTANCE}\E\s*\(\s*\.A\(([^()]+)\),\s*\.B\([^()]+\),\s*\.X\(([^()]+)\)\s*\);/assign $$2 = $$1;/' \
	  $(TOP_FINAL_NETLIST) > $(FOURSTATE_NETLIST_DIR)/bypassed_clamp.v
	if grep -qF '$(BAD_CLAMP) ' $(FOURSTATE_NETLIST_DIR)/bypassed_clamp.v; then \
	  echo "fourstate-netlist-bad: clamp $(BAD_CLAMP) not found or not removed"; exit 1; fi
	$(call rewire_reset,$(BAD_UNRESET),1'b1,$(FOURSTATE_NETLIST_DIR)/unreset_flop.v)
	$(call rewire_reset,$(BAD_LOSS_FLAG),rst_n,$(FOURSTATE_NETLIST_DIR)/sync_loss.v)
	@$(call fourstate_netlist_bad,bypassed_clamp)
	@$(call fourstate_netlist_bad,unreset_flop)
	@$(call fourstate_netlist_bad,sync_loss)
