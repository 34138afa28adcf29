# ============================================================================
# route.mk      Global and detailed routing and final stage settings
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl

# Global routing stops after 10 rounds with its overflow left for the
# detailed router, instead of failing. 30 rounds took 40 minutes and left
# 172 overflows, mostly on M6 and M4 in the crossbar spine south of the
# middle, and the repair that followed routed again for as long.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 10 -congestion_report_iter_step 5 \
                              -allow_congestion -verbose

# The stage of flow/grt.tcl has no repair after global routing, for that
# reason. Timing is repaired after the tree and judged at sign-off on the
# routed block.

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
