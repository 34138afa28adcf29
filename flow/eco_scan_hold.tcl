# ============================================================================
# eco_scan_hold.tcl   Scan input hold of the test modes in the last pass
# ============================================================================

# The decision repairs hold in func only. After the first pass of the
# release of 2369a08 took 2,878 hold cells out, the second pass's routed
# block read -0.64 ps of hold in capture and shift at
# u_binv_queue_6.busy[0]'s scan input, which no later pass would see. This
# step, in the last pass, times capture and shift side by side with the
# decision's edits replayed, and gives every scan input (SI) under
# hold_goal delay cells of its own branch. The func constraints hold
# scan_en low, so a scan input's branch carries no func path. The edits
# are appended to the decision's edit file.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, SCAN_HOLD_PHASE (mode or
# merge), SCAN_HOLD_MODE, SCAN_HOLD_SPEF, SCAN_HOLD_EDITS, SCAN_HOLD_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl

set hold_goal  10.0
set cell_delay 12.0
set work       $::env(SCAN_HOLD_DIR)
file mkdir $work

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# Each pin takes the larger count of the two modes.
if {$::env(SCAN_HOLD_PHASE) == "merge"} {
  set counts [dict create]
  foreach mode {capture shift} {
    set path $work/short_$mode.tsv
    if {![file exists $path]} {
      utl::error FLW 1060 "No file $path."
    }
    set in [open $path]
    foreach line [split [read $in] "\n"] {
      if {$line == "" || [string index $line 0] == "#"} {
        continue
      }
      lassign [split $line "\t"] pin count net x y
      if {![dict exists $counts $pin] || [lindex [dict get $counts $pin] 0] < $count} {
        dict set counts $pin [list $count $net $x $y]
      }
    }
    close $in
  }
  set out [open $::env(SCAN_HOLD_EDITS) a]
  puts $out "# Scan input hold of the test modes (flow/eco_scan_hold.tcl)"
  set inserted 0
  dict for {pin entry} $counts {
    lassign $entry count net x y
    for {set index 0} {$index < $count} {incr index} {
      puts $out [list insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net $net -load_pins $pin \
                   -location [list $x $y] -buffer_name eco_scan_hold_$inserted \
                   -net_name eco_scan_hold_net_$inserted]
      incr inserted
    }
  }
  close $out
  utl::info FLW 1061 "$inserted delay cells at [dict size $counts] scan inputs appended."
  exit
}

# ----------------------------------------------------------------------------
# One test mode
# ----------------------------------------------------------------------------

set mode $::env(SCAN_HOLD_MODE)
eco_session_load $mode $::env(SCAN_HOLD_SPEF) scan_hold_$mode
eco_replay [eco_read_edits $::env(SCAN_HOLD_EDITS)]
report_worst_slack -min

set out [open $work/short_$mode.tsv w]
puts $out "# Scan input, delay cells, net, x and y ($mode)"
set short 0
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SI"] {
  set slack [get_property $pin slack_min]
  if {$slack == "INF" || $slack >= $hold_goal} {
    continue
  }
  set count [expr {int(ceil(($hold_goal - $slack) / $cell_delay))}]
  lassign [eco_pin_location $pin] x y
  puts $out "[get_full_name $pin]\t$count\t[get_full_name [get_nets -of_objects $pin]]\t$x\t$y"
  puts [format "  %+6.2f ps  %s  %d delay cells" $slack [get_full_name $pin] $count]
  incr short
}
close $out
utl::info FLW 1062 "$short scan inputs under $hold_goal ps of hold ($mode)."
