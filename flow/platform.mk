# ------------------------------------------------------------------------------
# platform.mk: kit, corners and SRAM views for both levels
# ------------------------------------------------------------------------------

export PLATFORM      = ihp-sg13g2
export PLATFORM_DIR ?= $(abspath $(BUILD))/platform/ihp-sg13g2

# SRAM views
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(c).lef)
export ADDITIONAL_GDS       += $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(c).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(c)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(c)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(c)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      += $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps and sizes against the slow corner, where the sign-off setup
# figures are taken.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# ORFS names each flop after its register (rename -wire ahead of dfflibmap)
# and splits nets, which equivalence checking relies on. ABC's buffers are
# removed by the floorplan stage, as REMOVE_ABC_BUFFERS would do.
export SYNTH_HDL_FRONTEND    = slang
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_REPEATABLE_BUILD = 1

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
