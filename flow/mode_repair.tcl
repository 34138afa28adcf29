# ============================================================================
# mode_repair.tcl   Hold repair of one test mode after global routing
# ============================================================================

# MODE_NAME names the mode, MODE_IN and MODE_OUT the databases, MODE_DIR
# the folder for the run-time libraries. The flow constraints leave
# test_mode and scan_en free, so the repair after global routing never sees
# capture and shift as sign-off times them. Each test mode is read here from
# its own constraints and repaired for hold with global-route parasitics,
# before detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(MODE_NAME)
file mkdir $::env(MODE_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The clock arc of the ICG cells carries a when condition, so OpenSTA
# passes no edge through a gate whose enable case analysis holds at 1, and
# in capture mode every register behind the root gates goes untimed. The
# sequential libraries are read from run-time copies without it, as
# sign-off reads them.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set copy $::env(MODE_DIR)/[file tail $library]
      set source_file [open $library]
      set text [read $source_file]
      close $source_file
      regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
      set copy_file [open $copy w]
      puts -nonewline $copy_file $text
      close $copy_file
      set library $copy
    }
    read_liberty -corner $corner $library
  }
}

read_db $::env(MODE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The constraints come after the parasitics, because the port delays refer
# to the register nearest the mean clock arrival, which is chosen when
# they are read.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/l15_icache_$mode.sdc
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

puts "Before repair, mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Functional setup slack
# ----------------------------------------------------------------------------

# A test mode clocks at 100 or 400 MHz, so its own setup slack never stops
# a hold buffer. On the globally routed database of the grid run the
# capture repair took functional setup from -337 to -729 ps. The
# functional mode therefore writes every net whose driver has less than
# 150 ps of setup slack, and the test modes leave those nets untouched.
set guard_file $::env(RESULTS_DIR)/func_setup_nets.txt
set guard_slack 150
set block [ord::get_db_block]

if {$mode == "func"} {
  set guard [open $guard_file w]
  set count 0
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {$slack == "INF" || $slack >= $guard_slack} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    puts $guard [$net getName]
    incr count
  }
  close $guard
  utl::info FLW 960 "$count nets have less than $guard_slack ps of functional setup slack."
  exit
}

set guarded {}
set guard [open $guard_file]
foreach name [split [read $guard] "\n"] {
  set net [$block findNet $name]
  if {$name == "" || $net == "NULL"} {
    continue
  }
  $net setDoNotTouch 1
  lappend guarded $net
}
close $guard
utl::info FLW 961 "[llength $guarded] nets are held for functional setup."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance first, since case analysis leaves some nets
# switching in this mode only
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -verbose
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

foreach net $guarded {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
puts "After repair, mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_guides $::env(MODE_DIR)/$mode.guide
orfs_write_db $::env(MODE_OUT)
