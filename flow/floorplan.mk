# ============================================================================
# floorplan.mk  Floorplan, macro, tap and power grid settings
# ============================================================================

# The scan netlist at the floorplan holds 20,620 um2 of cells, taps and
# macros, which at 47% gives a core of 43,860 um2. At 2:1 that is 548 rows
# (0.27 um) by 5,489 sites (0.054 um). Die margin of 2.16 um on every side.
export CORE_WIDTH       = 296.406
export CORE_HEIGHT      = 147.960
export DIE_AREA         = 0 0 300.726 152.280
export CORE_AREA        = 2.160 2.160 298.566 150.120

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE      = $(PROJECT_ROOT)/doc/pin_order.txt
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export SCAN_EXCLUDE        = u_clock_control/*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl

export FLOOR_LIB           = $(FLOW_DIR)/floorplan_lib.tcl
export BUMP_SOURCES_FILE   = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/power_sources.toml
