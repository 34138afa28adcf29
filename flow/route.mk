# ============================================================================
# route.mk      Global and detailed routing and final stage settings
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
