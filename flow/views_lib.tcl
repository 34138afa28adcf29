# ============================================================================
# views_lib.tcl   Liberty timing model of the block at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# Only this corner's libraries are read, so the model carries no other
# corner's delays.
set corner $::env(VIEWS_CORNER)
source $::env(PLATFORM_TCL)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $::env(VIEWS_PARASITICS) {
  spef {
    read_spef $::env(VIEWS_SPEF)
    report_parasitic_annotation
  }
  placement {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }
  default {
    utl::error FLW 955 "VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), not spef or placement."
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints come without case analysis, so the ring clock mux is held
# on ring_clk at its select pin, as test_mode low holds it.
set_case_analysis 0 [get_pins u_clock_control/u_ring_clock_mux/u_mux/A2]

# The port budgets count from the mean arrival of the built clock tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name l15_icache_$corner -cell_name l15_icache $::env(VIEWS_LIB)
