# ============================================================================
# route.mk      Global and detailed routing and final stage settings
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl

# Global routing stops after 30 rounds with its overflow left for the
# detailed router, instead of failing.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 \
                              -allow_congestion -verbose

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
