# ============================================================================
# synth.mk      Synthesis settings
# ============================================================================

export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export VERILOG_TOP_PARAMS     = RETURN_DEPTH $(RETURN_DEPTH)

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_WRAPPERS         = clock_control clock_gate clock_mux sync_cell \
                                data_sram tag_sram
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth.tcl

# The stock adder map and ABC's own pass inside synth give slow carry
# chains at this clock, so both are left out and ABC maps for delay once.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
