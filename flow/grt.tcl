# ============================================================================
# grt.tcl   Global route and repair with its parasitics
# ============================================================================

# The first global route and the clock balance run in flow/clock_balance.tcl.
# The stock stage fails in its last incremental route on any overflow,
# whatever the first route allowed. Here every route allows it and leaves
# the rest to the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_3_balanced.odb 4_3_balanced.sdc
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  utl::error FLW 964 "4_3_balanced.odb holds no global route."
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

# The placement wire model missed long nets on M2 and M3, whose resistance
# gave pins over 1 ns of slew and setup -315 ps on the routed block of the
# first run. The delay cells stay free for hold, as after the tree.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Slew is repaired to 80% of its limit, because the routed block of the
# port clock run read up to 19% more than global routing on signal pins.
repair_design -slew_margin 20 -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Hold buffers keep 30 ps of setup slack for detailed routing.
repair_timing -hold -setup_margin 30 -hold_margin 10 -max_buffer_percent 40 -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
