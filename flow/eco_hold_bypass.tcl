# ============================================================================
# eco_hold_bypass.tcl   Failing setup branches taken ahead of a port's hold buffer
# ============================================================================

# The hold repair before routing put a buffer between some input ports and
# their port buffers, for the hold paths of the registers behind them. The
# same port can feed a clock gate enable, whose hold slack is large and
# whose setup fails: in the second pass of the release of 2369a08 the
# enable of the AXI4 master's skid entry 0 gate read -12.58 ps from
# axi_rvalid, 20.6 ps of it in hold29850 (BUFx6f, SS) ahead of the port
# buffer input347, while its hold slack read +129.0 ps (FF). The decision
# session's hold step takes off only hold cells (HB*) whose hold slack
# allows it, and this buffer serves the registers' hold paths too.
#
# For each failing setup endpoint, this session follows the worst path
# back to the input port. Where the port drives a buffer H whose only load
# is the port buffer B, and the path leaves B through load pin L, H and B
# change places, and the loads of B whose hold slack less H's fast delay
# stays at hold_keep or more go with L to B's output, ahead of H; the
# others stay behind H. The port then still drives one buffer. The edits
# are move_clock_pin lines (a pin moved to another net), which the apply
# session replays on the routed block, taking the wires off both nets.
# A port whose cells or nets any of the decision's edits name is left
# alone. The edits are appended to the decision's edit file.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, BYPASS_SPEF (the extracted
# routed block), BYPASS_EDITS (the decision's edit file, appended to).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl
set hold_keep 10.0
set endpoint_count 20

eco_session_read func $::env(BYPASS_SPEF) bypass

set edits_path $::env(BYPASS_EDITS)
if {![file exists $edits_path]} {
  utl::error FLW 1011 "No edit file $edits_path."
}
set in [open $edits_path]
set decided [read $in]
close $in

# Names that the decision's edits use, one word each
set named [dict create]
foreach word [regexp -all -inline {[^\s{}]+} $decided] {
  dict set named $word 1
}

proc single_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    return ""
  }
  return $pins
}

proc is_buffer {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Fast-corner delay of a buffer, input to output, the lesser edge
proc fast_delay {input output} {
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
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
utl::info FLW 1012 "[llength $ends] failing setup endpoints."

set edits {}
set done [dict create]
foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {
  lassign $entry end_name slack
  set path [find_timing_paths -to [get_pins $end_name] -path_delay max]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  if {[llength [get_ports -quiet [get_full_name $first]]] != 1} {
    puts [format "  %+6.1f ps  %s  left, not from an input port" $slack $end_name]
    continue
  }
  set port_name [get_full_name $first]
  if {[dict exists $done $port_name]} {
    puts [format "  %+6.1f ps  %s  port %s done already" $slack $end_name $port_name]
    continue
  }
  # The point after the port buffer's output is the load pin L.
  set pins [lmap point $points {get_property $point pin}]
  set hold_in [lindex $pins 1]
  set hold_cell [get_cells -of_objects $hold_in]
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set port_net [get_nets [[$bterm getNet] getName]]
  if {[llength [get_pins -of_objects $port_net -filter "direction == input"]] != 1
      || ![is_buffer $hold_cell]} {
    puts [format "  %+6.1f ps  %s  left, port %s drives no single buffer" $slack $end_name $port_name]
    continue
  }
  set hold_out [single_pin $hold_cell output]
  set middle_net [get_nets -of_objects $hold_out]
  set middle_loads [get_pins -of_objects $middle_net -filter "direction == input"]
  if {[llength $middle_loads] != 1} {
    puts [format "  %+6.1f ps  %s  left, %s drives %d loads" $slack $end_name \
            [get_full_name $hold_cell] [llength $middle_loads]]
    continue
  }
  set buffer_in $middle_loads
  set buffer_cell [get_cells -of_objects $buffer_in]
  if {![is_buffer $buffer_cell] || [lindex $pins 2] != $hold_out || [lindex $pins 3] != $buffer_in} {
    puts [format "  %+6.1f ps  %s  left, no port buffer after %s on the path" $slack $end_name \
            [get_full_name $hold_cell]]
    continue
  }
  set buffer_out [single_pin $buffer_cell output]
  set out_net [get_nets -of_objects $buffer_out]
  set branch [lindex $pins 5]
  set names [list [get_full_name $hold_cell] [get_full_name $buffer_cell] $port_name \
               [get_full_name $middle_net] [get_full_name $out_net]]
  set clash [lsearch -all -inline -exact [lmap name $names {dict exists $named $name}] 1]
  if {[llength $clash] > 0} {
    puts [format "  %+6.1f ps  %s  left, the decision's edits name %s" $slack $end_name [join $names { }]]
    continue
  }
  set loss [fast_delay $hold_in $hold_out]
  set ahead {}
  set behind {}
  foreach load [get_pins -of_objects $out_net -filter "direction == input"] {
    set hold [get_property $load slack_min]
    if {$load == $branch || $hold == "INF" || $hold - $loss >= $hold_keep} {
      lappend ahead $load
    } else {
      lappend behind $load
    }
  }
  if {[lsearch -exact $ahead $branch] < 0 || [llength $behind] == 0} {
    puts [format "  %+6.1f ps  %s  left, %d loads of %s ahead, %d behind" $slack $end_name \
            [llength $ahead] [get_full_name $buffer_cell] [llength $behind]]
    continue
  }
  set branch_hold [get_property $branch slack_min]
  if {$branch_hold != "INF" && $branch_hold - $loss < $hold_keep} {
    puts [format "  %+6.1f ps  %s  left, hold %.1f ps at %s less %.1f ps" $slack $end_name \
            $branch_hold [get_full_name $branch] $loss]
    continue
  }
  dict set done $port_name 1
  # Port -> B -> (H and the loads ahead) ; H -> the loads behind
  lappend edits [list move_clock_pin [get_full_name $buffer_in] [get_full_name $port_net]]
  lappend edits [list move_clock_pin [get_full_name $hold_in] [get_full_name $out_net]]
  foreach load $behind {
    lappend edits [list move_clock_pin [get_full_name $load] [get_full_name $middle_net]]
  }
  puts [format "  %+6.1f ps  %s  %s after %s, %d loads ahead (%s), %d behind, %.1f ps of fast delay off the branch" \
          $slack $end_name [get_full_name $hold_cell] [get_full_name $buffer_cell] [llength $ahead] \
          [join [lmap load $ahead {get_full_name $load}] { }] [llength $behind] $loss]
}

set out [open $edits_path a]
puts $out "# Hold buffers behind the port buffer (flow/eco_hold_bypass.tcl)"
foreach edit $edits {
  puts $out $edit
}
close $out
utl::info FLW 1013 "[llength $edits] bypass edits appended to $edits_path."
