# ============================================================================
# place.mk      Placement settings
# ============================================================================

# At 0.50 the placer packed the crossbar into the two middle columns, and
# global route left 93 overflows at the west edges of the middle data
# SRAMs. At 0.42 the same netlist routes with none.
export PLACE_DENSITY          = 0.42
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location on the global placement, so that the
# repair that follows buffers the scan nets to the ports.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/post_place.tcl
