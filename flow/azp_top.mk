# ------------------------------------------------------------------------------
# azp_top.mk: synthesis settings of the top level
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))platform.mk

export DESIGN_NAME     = azp_top
export DESIGN_NICKNAME = azp_top
export VERILOG_FILES   = $(foreach file,$(TOP_FILES),$(if $(findstring /rtl/engine/,$(file)),,$(file)))
export SDC_FILE        = $(TOP_FLOW_SDC)

# The store SRAM's views stay in the list, because the engine's RTL, cut to a
# black box, still names it.
export SRAM_CELLS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The engine is a hardened macro, and its abstract and timing views stand in
# for it. Its RTL stays in the design's file list for sign-off but is left out
# here, because the reader gives a black box its RTL's parameters, which the
# Liberty cell lacks.
export SYNTH_BLACKBOXES  = azp_engine
export ADDITIONAL_LEFS  += $(ENGINE_LEF)
export ADDITIONAL_SLOW_LIBS += $(ENGINE_VIEWS)/azp_engine_slow.lib
export ADDITIONAL_FAST_LIBS += $(ENGINE_VIEWS)/azp_engine_fast.lib
export ADDITIONAL_TYP_LIBS  += $(ENGINE_VIEWS)/azp_engine_typ.lib
