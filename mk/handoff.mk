# ------------------------------------------------------------------------------
# handoff.mk: hand-off views of both levels and their read-back
# ------------------------------------------------------------------------------

HANDOFF_ENGINE = $(ENGINE_DIR)/handoff
HANDOFF_TOP    = $(TOP_DIR)/handoff
HANDOFF_LOGS   = $(abspath $(BUILD))/handoff_check
HANDOFF_BAD    = $(abspath $(BUILD))/handoff_check_bad

# Modes as the sign-off configurations name them
ENGINE_MODES = func scan_shift mbist
TOP_MODES    = func engines_off scan_shift mbist

# $(1) level, $(2) folder, $(3) modes
handoff_views = $(addprefix $(2)/$(1),.gds .lef _slow.lib _typ.lib _fast.lib .v _pg.v _rcmax.spef _rcmin.spef \
                  $(foreach mode,$(3),.$(mode).sdc))

ENGINE_HANDOFF = $(call handoff_views,azp_engine,$(HANDOFF_ENGINE),$(ENGINE_MODES)) $(HANDOFF_ENGINE)/README.txt
TOP_HANDOFF    = $(call handoff_views,azp_top,$(HANDOFF_TOP),$(TOP_MODES)) $(HANDOFF_TOP)/azp_top.upf

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(ENGINE_HANDOFF) $(TOP_HANDOFF)

# ==============================================================================
# Views of the final databases
# ==============================================================================

# The abstract rules write the Liberty views beside the LEF, and the extract
# stage writes each corner's SPEF beside the nominal one.
HANDOFF_CORNERS = slow typ fast
handoff_corner_files = $(foreach corner,$(HANDOFF_CORNERS),$(1)$(corner)$(2))

$(call handoff_corner_files,$(ENGINE_VIEWS)/azp_engine_,.lib): $(ENGINE_LEF) ;
$(call handoff_corner_files,$(TOP_VIEWS)/azp_top_,.lib): $(TOP_LEF) ;
$(call handoff_corner_files,$(ENGINE_DIR)/6_final_,.spef): $(ENGINE_DIR)/6_final.spef ;
$(call handoff_corner_files,$(TOP_DIR)/6_final_,.spef): $(TOP_DIR)/6_final.spef ;

# copies
$(HANDOFF_ENGINE)/azp_engine.gds: $(ENGINE_DIR)/6_final.gds
$(HANDOFF_ENGINE)/azp_engine.lef: $(ENGINE_LEF)
$(HANDOFF_ENGINE)/azp_engine.v: $(ENGINE_DIR)/6_final.v
$(HANDOFF_TOP)/azp_top.gds: $(TOP_DIR)/6_final.gds
$(HANDOFF_TOP)/azp_top.lef: $(TOP_LEF)
$(HANDOFF_TOP)/azp_top.v: $(TOP_DIR)/6_final.v

# The parasitics handed off are the flow's own extraction of the final
# database, scaled to RC max (1.12) and RC min (0.88). The sign-off command
# extracts the same database with the same rules, cut resistances and
# scales, and its files hold the same nets and resistors, with capacitances
# equal to six digits. They are not taken from it, because each of its runs
# empties its folder, which lies under the project's build whatever BUILD
# is, and make cannot tell which database it was written from.
$(HANDOFF_ENGINE)/azp_engine_rcmax.spef: $(ENGINE_DIR)/6_final_slow.spef
$(HANDOFF_ENGINE)/azp_engine_rcmin.spef: $(ENGINE_DIR)/6_final_fast.spef
$(HANDOFF_TOP)/azp_top_rcmax.spef: $(TOP_DIR)/6_final_slow.spef
$(HANDOFF_TOP)/azp_top_rcmin.spef: $(TOP_DIR)/6_final_fast.spef

$(addprefix $(HANDOFF_ENGINE)/azp_engine,.gds .lef .v) \
$(addprefix $(HANDOFF_TOP)/azp_top,.gds .lef .v):
	mkdir -p $(@D)
	cp $< $@

# The GDS holds the density fill, and the database that the parasitics and
# the timing views come from does not. Each of those files says so.
FILL_NOTE = the density fill of the GDS is not included. Its load, taken as grounded, is given in the integration notes, section 6.

$(addprefix $(HANDOFF_ENGINE)/azp_engine,_rcmax.spef _rcmin.spef) \
$(addprefix $(HANDOFF_TOP)/azp_top,_rcmax.spef _rcmin.spef):
	mkdir -p $(@D)
	sed '1a // Parasitics of the routed wires alone: $(FILL_NOTE)' $< > $@

$(call handoff_corner_files,$(HANDOFF_ENGINE)/azp_engine_,.lib): $(HANDOFF_ENGINE)/azp_engine_%.lib: $(ENGINE_VIEWS)/azp_engine_%.lib
	mkdir -p $(@D)
	{ echo '/* Timing of the routed wires alone: $(FILL_NOTE) */'; cat $<; } > $@

$(call handoff_corner_files,$(HANDOFF_TOP)/azp_top_,.lib): $(HANDOFF_TOP)/azp_top_%.lib: $(TOP_VIEWS)/azp_top_%.lib
	mkdir -p $(@D)
	{ echo '/* Timing of the routed wires alone: $(FILL_NOTE) */'; cat $<; } > $@

$(HANDOFF_TOP)/azp_top.upf: $(call src,upf/azp_top.upf)
	mkdir -p $(@D)
	cp upf/azp_top.upf $@

# netlists with supply pins
$(HANDOFF_ENGINE)/azp_engine_pg.v: $(ENGINE_DIR)/6_final.odb $(call src,flow/scripts/handoff_netlist.tcl)
	mkdir -p $(@D)
	$(call run_stage,LEVEL_DIR=$(ENGINE_DIR) HANDOFF_NETLIST=$@,flow/scripts/handoff_netlist.tcl,$(ENGINE_DIR)/logs/handoff_netlist.log)

$(HANDOFF_TOP)/azp_top_pg.v: $(TOP_DIR)/6_final.odb $(call src,flow/scripts/handoff_netlist.tcl)
	mkdir -p $(@D)
	$(call run_stage,LEVEL_DIR=$(TOP_DIR) HANDOFF_NETLIST=$@,flow/scripts/handoff_netlist.tcl,$(TOP_DIR)/logs/handoff_netlist.log)

# Constraints, one session for each mode
# Each mode reads the files of its sign-off mode on the final database, with
# every corner's parasitics loaded, so that the register which the port
# delays count from is chosen once for all corners.
handoff_sdc_files = constraints/$(1).$(2).sdc constraints/$(1).environment.sdc constraints/$(1).ports.sdc

$(foreach mode,$(ENGINE_MODES),$(HANDOFF_ENGINE)/azp_engine.$(mode).sdc): \
$(HANDOFF_ENGINE)/azp_engine.%.sdc: $(ENGINE_DIR)/6_final.odb $(call handoff_corner_files,$(ENGINE_DIR)/6_final_,.spef) \
    $(call src,$(call handoff_sdc_files,azp_engine,%)) $(call src,flow/scripts/handoff_sdc.tcl)
	mkdir -p $(@D)
	$(call run_stage,$(ENGINE_ENV) CORNERS="$(HANDOFF_CORNERS)" MODE=$* HANDOFF_SDC=$@ SDC_FILES="$(call handoff_sdc_files,azp_engine,$*)",flow/scripts/handoff_sdc.tcl,$(ENGINE_DIR)/logs/handoff_sdc_$*.log)

$(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/azp_top.$(mode).sdc): \
$(HANDOFF_TOP)/azp_top.%.sdc: $(TOP_DIR)/6_final.odb $(call handoff_corner_files,$(TOP_DIR)/6_final_,.spef) $(ENGINE_LEF) \
    $(call src,$(call handoff_sdc_files,azp_top,%)) $(call src,flow/scripts/handoff_sdc.tcl)
	mkdir -p $(@D)
	$(call run_stage,$(TOP_ENV) TYP_LIB_FILES="$(TOP_TYP_LIBS)" CORNERS="$(HANDOFF_CORNERS)" MODE=$* HANDOFF_SDC=$@ SDC_FILES="$(call handoff_sdc_files,azp_top,$*)",flow/scripts/handoff_sdc.tcl,$(TOP_DIR)/logs/handoff_sdc_$*.log)

# The engine has no power intent of its own.
$(HANDOFF_ENGINE)/README.txt: $(call src,upf/azp_top.upf)
	mkdir -p $(@D)
	printf '%s\n' \
	  'azp_engine hand-off views' \
	  '' \
	  'azp_engine.gds                  final layout, with decap cells and its density fill' \
	  'azp_engine.lef                  abstract with TopMetal1 supply pins and pin antenna areas' \
	  'azp_engine_{slow,typ,fast}.lib  timing views, one corner each' \
	  'azp_engine.v                    final netlist for simulation, without supply pins' \
	  'azp_engine_pg.v                 final netlist with the supply pins VDD and VSS' \
	  'azp_engine_rcmax.spef           parasitics at RC max, for the slow corner' \
	  'azp_engine_rcmin.spef           parasitics at RC min, for the fast corner' \
	  'azp_engine.<mode>.sdc           constraints of the modes $(ENGINE_MODES)' \
	  '' \
	  'The engine has no UPF of its own. Its four instances u_engine0 to u_engine3' \
	  'form the switched domain PD_AZ of the power intent of azp_top (azp_top.upf' \
	  'in the hand-off of azp_top). VDD of every engine is VDD_AZ, which the board' \
	  'switches off between imaging passes, and VSS is the common VSS. The engine' \
	  'holds no isolation, level shifter, retention or switch cell. Each of its' \
	  'outputs is clamped to 0 in azp_top, on VDD_AO, while the engine is isolated.' \
	  > $@

# ==============================================================================
# Read-back
# ==============================================================================

# make -k handoff-check runs every read-back even after one has failed.
HANDOFF_TIME_LIMIT ?= 1800
HANDOFF_READS = $(foreach level,engine top,$(addprefix handoff-read-$(level)-,abstract netlist netlist-pg rcmax rcmin)) \
                $(addprefix handoff-read-engine-,$(ENGINE_MODES)) $(addprefix handoff-read-top-,$(TOP_MODES) upf)
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit

# Liberty and LEF by level and corner
ENGINE_HANDOFF_SLOW = $(STDCELL_SLOW) $(call sram_libs,$(ENGINE_SRAM),slow_1p08V_125C)
ENGINE_HANDOFF_FAST = $(STDCELL_FAST) $(call sram_libs,$(ENGINE_SRAM),fast_1p32V_m55C)
TOP_HANDOFF_SLOW    = $(STDCELL_SLOW) $(call sram_libs,$(TOP_SRAM),slow_1p08V_125C) $(HANDOFF_ENGINE)/azp_engine_slow.lib
TOP_HANDOFF_FAST    = $(STDCELL_FAST) $(call sram_libs,$(TOP_SRAM),fast_1p32V_m55C) $(HANDOFF_ENGINE)/azp_engine_fast.lib
HANDOFF_TECH_LEF    = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
HANDOFF_CELL_LEF    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Sessions by view
# $(1) level, $(2) hand-off folder
handoff_abstract_session = LEVEL=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(2)/$(1).lef CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(corner)=$(2)/$(1)_$(corner).lib) \
  $(OPENROAD) flow/scripts/handoff_read_abstract.tcl
# $(1) level, $(2) netlist, $(3) cell LEF files
handoff_netlist_session  = LEVEL=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) CELL_LEFS="$(3)" HANDOFF_NETLIST=$(2) \
  $(OPENROAD) flow/scripts/handoff_read_netlist.tcl
# $(1) level, $(2) netlist, $(3) Liberty files, $(4) SPEF or SDC variable and file
handoff_timing_session   = LEVEL=$(1) HANDOFF_NETLIST=$(2) HANDOFF_LIBERTY="$(3)" $(4) \
  $(HANDOFF_STA) flow/scripts/handoff_read_timing.tcl

# $(1) read-back, $(2) session
# A read-back passes on a clean exit within the time limit with its own pass
# line. The script judges what it read, and its log keeps the counts.
handoff_read = mkdir -p $(HANDOFF_LOGS) && \
  HANDOFF_READ=$(1) timeout $(HANDOFF_TIME_LIMIT) env $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; \
  status=$$?; grep -E '^(handoff:|HANDOFF)' $(HANDOFF_LOGS)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q '^HANDOFF READ PASS $(1)$$' $(HANDOFF_LOGS)/$(1).log \
      || grep -qE '^(Error|\[ERROR)' $(HANDOFF_LOGS)/$(1).log; then \
    echo "handoff-check: $(1) failed (exit $$status), see $(HANDOFF_LOGS)/$(1).log"; exit 1; fi

handoff-check: $(HANDOFF_READS)
	@grep -h '^HANDOFF READ\|^UPF CHECK' $(addprefix $(HANDOFF_LOGS)/,$(addsuffix .log,$(HANDOFF_READS)))
	@echo "HANDOFF CHECK PASS"

.PHONY: $(HANDOFF_READS)

# LEF and Liberty
handoff-read-engine-abstract: $(ENGINE_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_abstract_session,azp_engine,$(HANDOFF_ENGINE)))

handoff-read-top-abstract: $(TOP_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_abstract_session,azp_top,$(HANDOFF_TOP)))

# Netlists, the top's linked on the engine's hand-off views
handoff-read-engine-netlist: $(ENGINE_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW)))

handoff-read-top-netlist: $(ENGINE_HANDOFF) $(TOP_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_top,$(HANDOFF_TOP)/azp_top.v,$(TOP_HANDOFF_SLOW)))

handoff-read-engine-netlist-pg: $(ENGINE_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_netlist_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine_pg.v,$(HANDOFF_CELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_SRAM).lef))

handoff-read-top-netlist-pg: $(ENGINE_HANDOFF) $(TOP_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_netlist_session,azp_top,$(HANDOFF_TOP)/azp_top_pg.v,$(HANDOFF_CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(HANDOFF_ENGINE)/azp_engine.lef))

# Parasitics
handoff-read-engine-rcmax: $(ENGINE_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW),HANDOFF_SPEF=$(HANDOFF_ENGINE)/azp_engine_rcmax.spef))

handoff-read-engine-rcmin: $(ENGINE_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_FAST),HANDOFF_SPEF=$(HANDOFF_ENGINE)/azp_engine_rcmin.spef))

handoff-read-top-rcmax: $(ENGINE_HANDOFF) $(TOP_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_top,$(HANDOFF_TOP)/azp_top.v,$(TOP_HANDOFF_SLOW),HANDOFF_SPEF=$(HANDOFF_TOP)/azp_top_rcmax.spef))

handoff-read-top-rcmin: $(ENGINE_HANDOFF) $(TOP_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_top,$(HANDOFF_TOP)/azp_top.v,$(TOP_HANDOFF_FAST),HANDOFF_SPEF=$(HANDOFF_TOP)/azp_top_rcmin.spef))

# Constraints by mode
$(addprefix handoff-read-engine-,$(ENGINE_MODES)): handoff-read-engine-%: $(ENGINE_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW),HANDOFF_SDC=$(HANDOFF_ENGINE)/azp_engine.$*.sdc))

$(addprefix handoff-read-top-,$(TOP_MODES)): handoff-read-top-%: $(ENGINE_HANDOFF) $(TOP_HANDOFF)
	@$(call handoff_read,$@,$(call handoff_timing_session,azp_top,$(HANDOFF_TOP)/azp_top.v,$(TOP_HANDOFF_SLOW),HANDOFF_SDC=$(HANDOFF_TOP)/azp_top.$*.sdc))

# Power intent, by the project's own check on the hand-off's netlist and UPF
# The inner make takes the hand-off netlist as made.
HANDOFF_UPF_CHECK = python3 scripts/check_upf.py --upf $(HANDOFF_TOP)/azp_top.upf \
  --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(HANDOFF_ENGINE)/azp_engine_typ.lib
HANDOFF_UPF_MAKE  = $(MAKE) --no-print-directory -o $(HANDOFF_TOP)/azp_top.v TOP_NETLIST=$(HANDOFF_TOP)/azp_top.v \
  UPF_CHECK="$(HANDOFF_UPF_CHECK)"

handoff-read-top-upf: $(ENGINE_HANDOFF) $(TOP_HANDOFF)
	@mkdir -p $(HANDOFF_LOGS)
	@timeout $(HANDOFF_TIME_LIMIT) $(HANDOFF_UPF_MAKE) check-upf > $(HANDOFF_LOGS)/$@.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^UPF CHECK|^error' $(HANDOFF_LOGS)/$@.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^UPF CHECK PASS' $(HANDOFF_LOGS)/$@.log; then \
	    echo "handoff-check: $@ failed (exit $$status), see $(HANDOFF_LOGS)/$@.log"; exit 1; fi

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each read-back is given one bad copy of an engine view, or the top's UPF
# check its own bad netlists, and must fail on it for the reason named.
#   lef_pin            the LEF without the pin idle
#   liberty_cell       the slow Liberty with its cell renamed
#   netlist_cell       the netlist with one NAND2 of a cell that no view holds
#   netlist_pg_cell    the same in the netlist with supply pins
#   spef_net           the RC max SPEF without the net clk
#   spef_name          the RC max SPEF naming clk as a net the netlist lacks
#   sdc_pin            the func SDC with a pin that the engine lacks
#   sdc_input_delay    the func SDC without the input delays of beat_data,
#                      which leaves 48 inputs and the 48 registers behind
#                      them unconstrained
HANDOFF_DAMAGE = python3 flow/scripts/handoff_damage.py

# $(1) bad input, $(2) session, $(3) expected fault as a pattern
handoff_bad = HANDOFF_READ=$(1) timeout $(HANDOFF_TIME_LIMIT) env $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; \
  status=$$?; grep -E '^(handoff: FAULT|HANDOFF)' $(HANDOFF_BAD)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "handoff-check-bad: the read-back passed $(1)"; exit 1; fi; \
  grep -qE '$(3)' $(HANDOFF_BAD)/$(1).log || { echo "handoff-check-bad: $(1) failed for another reason"; exit 1; }; \
  echo "handoff-check-bad: the read-back failed on $(1), as it must"

handoff-check-bad: $(ENGINE_HANDOFF) $(TOP_HANDOFF) $(call src,tests/handoff/unmatched_pin.sdc) $(call src,flow/scripts/handoff_damage.py)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/lef_pin $(HANDOFF_BAD)/liberty_cell
	cp $(call handoff_corner_files,$(HANDOFF_ENGINE)/azp_engine_,.lib) $(HANDOFF_BAD)/lef_pin
	$(HANDOFF_DAMAGE) lef-pin idle $(HANDOFF_ENGINE)/azp_engine.lef $(HANDOFF_BAD)/lef_pin/azp_engine.lef
	@$(call handoff_bad,lef_pin,$(call handoff_abstract_session,azp_engine,$(HANDOFF_BAD)/lef_pin),Liberty slow pins differ from the LEF.s: .* 1 extra \(idle\))
	cp $(HANDOFF_ENGINE)/azp_engine.lef $(HANDOFF_ENGINE)/azp_engine_typ.lib $(HANDOFF_ENGINE)/azp_engine_fast.lib $(HANDOFF_BAD)/liberty_cell
	$(HANDOFF_DAMAGE) liberty-cell azp_engine $(HANDOFF_ENGINE)/azp_engine_slow.lib $(HANDOFF_BAD)/liberty_cell/azp_engine_slow.lib
	@$(call handoff_bad,liberty_cell,$(call handoff_abstract_session,azp_engine,$(HANDOFF_BAD)/liberty_cell),Liberty slow cells are \(azp_engine_renamed\))
	$(HANDOFF_DAMAGE) netlist-cell sg13g2_nand2_1 $(HANDOFF_ENGINE)/azp_engine.v $(HANDOFF_BAD)/azp_engine.v
	@$(call handoff_bad,netlist_cell,$(call handoff_timing_session,azp_engine,$(HANDOFF_BAD)/azp_engine.v,$(ENGINE_HANDOFF_SLOW)),unresolved cells 1$$)
	$(HANDOFF_DAMAGE) netlist-cell sg13g2_nand2_1 $(HANDOFF_ENGINE)/azp_engine_pg.v $(HANDOFF_BAD)/azp_engine_pg.v
	@$(call handoff_bad,netlist_pg_cell,$(call handoff_netlist_session,azp_engine,$(HANDOFF_BAD)/azp_engine_pg.v,$(HANDOFF_CELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_SRAM).lef),ORD-2013.* LEF master sg13g2_nand2_1_unknown not found)
	$(HANDOFF_DAMAGE) spef-net clk $(HANDOFF_ENGINE)/azp_engine_rcmax.spef $(HANDOFF_BAD)/spef_net.spef
	@$(call handoff_bad,spef_net,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW),HANDOFF_SPEF=$(HANDOFF_BAD)/spef_net.spef),SPEF names not found 0. unannotated nets 1[^0-9])
	$(HANDOFF_DAMAGE) spef-name clk $(HANDOFF_ENGINE)/azp_engine_rcmax.spef $(HANDOFF_BAD)/spef_name.spef
	@$(call handoff_bad,spef_name,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW),HANDOFF_SPEF=$(HANDOFF_BAD)/spef_name.spef),SPEF names not found [1-9])
	cat $(HANDOFF_ENGINE)/azp_engine.func.sdc tests/handoff/unmatched_pin.sdc > $(HANDOFF_BAD)/sdc_pin.sdc
	@$(call handoff_bad,sdc_pin,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW),HANDOFF_SDC=$(HANDOFF_BAD)/sdc_pin.sdc),unmatched objects 1$$)
	$(HANDOFF_DAMAGE) sdc-input-delay beat_data $(HANDOFF_ENGINE)/azp_engine.func.sdc $(HANDOFF_BAD)/sdc_input_delay.sdc
	@$(call handoff_bad,sdc_input_delay,$(call handoff_timing_session,azp_engine,$(HANDOFF_ENGINE)/azp_engine.v,$(ENGINE_HANDOFF_SLOW),HANDOFF_SDC=$(HANDOFF_BAD)/sdc_input_delay.sdc),check_setup findings 96[^0-9])
	$(HANDOFF_UPF_MAKE) CHECK_DIR=$(HANDOFF_BAD)/upf check-upf-bad
	@echo "handoff-check-bad: every read-back failed on its bad input, as it must"
