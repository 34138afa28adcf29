# ============================================================================
# global_route.tcl   Congestion estimate on the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The congestion table goes to the log, overflowing cells to the report.
global_route -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion.rpt \
  -allow_congestion -verbose

set report $::env(REPORTS_DIR)/3_7_place_grt.rpt
estimate_parasitics -global_routing
report_wns > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
orfs_write_db $::env(RESULTS_DIR)/3_7_place_grt.odb

# Congestion picture when run with the GUI
if {[gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 2400 $::env(REPORTS_DIR)/3_7_place_grt_congestion.png
}
