# ============================================================================
# detail_route.tcl   Detailed routing after the test-mode repair
# ============================================================================

# The stock step starts from the global route stage's database. Here the
# first route starts from the one that the test-mode hold repair wrote,
# and each later one from the repair with the routed parasitics before it,
# all with the same router settings. DETAIL_IN names the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DETAIL_IN) 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 962 "$::env(DETAIL_IN) holds no global route."
}
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  utl::error FLW 963 "Nets are left unrouted."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
