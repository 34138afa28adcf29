# ============================================================================
# eco_hold_ahead.tcl   Failing setup branches moved ahead of a hold buffer
# ============================================================================

# A buffer on a failing setup path whose next load has hold slack to spare
# delays that branch for the other loads' hold paths. This session, run in
# the third ECO pass after the decision, follows the worst path of each
# failing setup endpoint and, at the first hold buffer H on it (a hold cell,
# or a buffer that the hold repair named hold*) that drives two loads or
# more and whose input net is not a port's, moves the path's load
# pin L from H's output to H's input net, when L's hold slack less the fast
# delay from H's input to L stays at hold_keep or more. H then still drives
# its other loads. A branch whose cells or nets any of the decision's edits
# name is left alone. The edits are move_clock_pin lines, appended to the
# decision's edit file, which the apply session replays on the routed
# block, taking the wires off both nets.
#
# In the release of 2369a08 the second pass's bypass step
# (flow/eco_hold_bypass.tcl) put axi_rvalid's hold buffer hold29850 behind
# the port buffer, with the AXI4 master's skid entry 1 enable branch
# (_2756_) behind it, since that branch's hold then read 13.1 - 9.9 ps, and
# the hold buffer's output had to reach back about 22 um: skid entry 1's enable
# read -32.70 ps after that pass's route, against -9.33 ps before, with
# +23.6 ps of hold at _2756_.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, AHEAD_SPEF (the extracted
# routed block), AHEAD_EDITS (the decision's edit file, appended to).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl
set hold_keep 10.0
set endpoint_count 20

eco_session_read func $::env(AHEAD_SPEF) ahead

set edits_path $::env(AHEAD_EDITS)
if {![file exists $edits_path]} {
  utl::error FLW 1021 "No edit file $edits_path."
}
set in [open $edits_path]
set decided [read $in]
close $in

# Names that the decision's edits use, one word each. A cell replacement
# keeps the cell's pins and nets, so its names do not count.
set named [dict create]
foreach edit [split $decided "\n"] {
  if {[lindex $edit 0] == "replace_cell"} {
    continue
  }
  foreach word [regexp -all -inline {[^\s{}]+} $edit] {
    dict set named $word 1
  }
}

# A hold buffer: a hold cell, or a buffer of the hold repair (hold*)
proc is_buffer {cell} {
  set master [get_property $cell ref_name]
  if {[string match HB* $master]} {
    return 1
  }
  return [expr {[string match BUF* $master] && [string match hold* [get_name $cell]]}]
}

# Fast-corner delay from one pin to another, the lesser edge
proc fast_delay {from to} {
  set rise [expr {[get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]}]
  set fall [expr {[get_property $to arrival_min_fall] - [get_property $from arrival_min_fall]}]
  return [expr {min($rise, $fall)}]
}

set ends {}
foreach pin [concat [all_registers -data_pins] \
               [get_pins -hierarchical -filter "lib_pin_name == ENA"]] {
  set slack [get_property $pin slack_max]
  if {$slack != "INF" && $slack < 0} {
    lappend ends [list [get_full_name $pin] $slack]
  }
}
utl::info FLW 1022 "[llength $ends] failing setup endpoints."

set edits {}
set moved [dict create]
foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {
  lassign $entry end_name slack
  set path [find_timing_paths -to [get_pins $end_name] -path_delay max]
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set found ""
  for {set index 1} {$index + 2 < [llength $pins]} {incr index} {
    set hold_in [lindex $pins $index]
    set hold_cell [get_cells -quiet -of_objects $hold_in]
    if {[llength $hold_cell] != 1 || [get_property $hold_in direction] != "input"
        || ![is_buffer $hold_cell]} {
      continue
    }
    set hold_out [lindex $pins [expr {$index + 1}]]
    set load [lindex $pins [expr {$index + 2}]]
    if {[get_cells -of_objects $hold_out] != $hold_cell
        || [get_property $load direction] != "input"} {
      continue
    }
    set in_net [get_nets -of_objects $hold_in]
    set out_net [get_nets -of_objects $hold_out]
    set db_in_net [sta::sta_to_db_net $in_net]
    if {[llength [$db_in_net getBTerms]] > 0} {
      puts [format "  %+6.1f ps  %s  %s: its input net is a port's" $slack $end_name [get_full_name $hold_cell]]
      continue
    }
    if {[llength [get_pins -of_objects $out_net -filter "direction == input"]] < 2} {
      puts [format "  %+6.1f ps  %s  %s: one load only" $slack $end_name [get_full_name $hold_cell]]
      continue
    }
    set names [list [get_full_name $hold_cell] [get_full_name [get_cells -of_objects $load]] \
                 [get_full_name $in_net] [get_full_name $out_net]]
    if {[lsearch -exact [lmap name $names {dict exists $named $name}] 1] >= 0} {
      puts [format "  %+6.1f ps  %s  %s: the decision's edits name %s" $slack $end_name \
              [get_full_name $hold_cell] [join $names { }]]
      continue
    }
    set hold [get_property $load slack_min]
    set loss [fast_delay $hold_in $load]
    if {$hold != "INF" && $hold - $loss < $hold_keep} {
      puts [format "  %+6.1f ps  %s  %s: hold %.1f ps at %s less %.1f ps" $slack $end_name \
              [get_full_name $hold_cell] $hold [get_full_name $load] $loss]
      continue
    }
    set found [list $load $in_net $hold_cell $hold $loss]
    break
  }
  if {$found == ""} {
    puts [format "  %+6.1f ps  %s  left" $slack $end_name]
    continue
  }
  lassign $found load in_net hold_cell hold loss
  if {[dict exists $moved [get_full_name $load]]} {
    continue
  }
  dict set moved [get_full_name $load] 1
  lappend edits [list move_clock_pin [get_full_name $load] [get_full_name $in_net]]
  puts [format "  %+6.1f ps  %s  %s ahead of %s, hold %.1f ps less %.1f ps" $slack $end_name \
          [get_full_name $load] [get_full_name $hold_cell] $hold $loss]
}

set out [open $edits_path a]
puts $out "# Branches ahead of a hold buffer (flow/eco_hold_ahead.tcl)"
foreach edit $edits {
  puts $out $edit
}
close $out
utl::info FLW 1023 "[llength $edits] branches moved ahead of a buffer, appended to $edits_path."
