# ============================================================================
# eco_unroute.tcl   Unroute the nets of pins without access point
# ============================================================================

# The detailed route of a changed routed block can stop with DRT-1231 on a
# pin of a net that the change left alone (u_binv_queue_7.binv_valid's scan
# enable, on the first try). That net's wire is taken off, and the route
# runs again. UNROUTE_FILE lists the pins, one a line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DETAIL_IN) 5_1_grt.sdc
set block [ord::get_db_block]

set pins_in [open $::env(UNROUTE_FILE)]
set unrouted 0
foreach name [split [string trim [read $pins_in]] "\n"] {
  set iterm [$block findITerm $name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 997 "No connected pin $name."
  }
  set wire [[$iterm getNet] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
close $pins_in
utl::info FLW 998 "$unrouted nets unrouted for pins without access point."

orfs_write_db $::env(RESULTS_DIR)/$::env(DETAIL_IN)
