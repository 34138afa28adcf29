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

# flow/grt.tcl repairs slew and timing with global-route parasitics, and
# routes the changed nets again with their overflow allowed too.

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
