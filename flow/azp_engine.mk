# ------------------------------------------------------------------------------
# azp_engine.mk: synthesis settings of the engine partition
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))platform.mk

export DESIGN_NAME     = azp_engine
export DESIGN_NICKNAME = azp_engine
export VERILOG_FILES   = $(ENGINE_FILES)
export SDC_FILE        = $(ENGINE_FLOW_SDC)

export SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist

# Units stay modules of their own, so cells count per unit and placement can
# be read by unit.
export SYNTH_HIERARCHICAL = 1
export VERILOG_TOP_PARAMS = FFT_LENGTH $(FFT_LENGTH)
