# ============================================================================
# eco_leaf_drive.tcl   A buffer on a far leaf buffer's input wire
# ============================================================================

# In the release of the ECO flow of 6498afc, the crossbar's bank 3 reset
# stage register was the one port register over 50 ps (76.1 ps at SS).
# Its leaf buffer, with four loads, stands 139 um from the driver of its
# upper net, and that wire and the buffer took 156 ps against about 100
# for the other leaves; no leaf net of its root gate lies within 120 um
# nearer the mean, so the port register step (flow/eco_port_clocks.tcl)
# found no candidate. This session, in every pass after the port
# register step, replays every edit of the pass and gives each port
# register still over port_start late whose leaf buffer lies over
# wire_start from its upper net's driver a buffer on that wire. Each
# master at each place along the wire is timed with its estimate; the
# best is kept when it brings the register within port_goal, or 5 ps
# nearer the mean, without taking another port register of the leaf out
# of port_start, a data pin of a register of the leaf under hold_keep of
# hold or under zero of setup, or a clock pin's slew over its limit, and
# without taking the block's least hold under hold_keep. A candidate
# refused for hold alone may keep it with delay cells at the endpoints
# that it takes under hold_keep. The edits are appended to the pass's edit
# file.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, LEAF_SPEF (the extracted
# routed block), LEAF_EDITS (the pass's edit file, appended to).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl

# As in the port register step: arrivals carry the late derate, so
# sign-off's 50 ps reads about 53 here.
set port_start       48.0
set port_goal        40.0
set hold_keep        10.0
set wire_start       60.0
set collateral_limit 2.0
set masters   {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set fractions {0.33 0.5 0.67}
# An earlier leaf launches its registers' paths earlier, and the upper
# net's other leaves come earlier too, as the long wire leaves that net.
# Where the best candidate is refused for hold alone, the endpoints that it
# takes under hold_keep get HB1 delay cells of their own (hold_cell_delay
# each, as in flow/eco_scan_hold.tcl), at most hold_endpoints of them, each
# keeping its setup slack or zero.
set hold_cell        HB1xp67_ASAP7_75t_R
set hold_cell_delay  12.0
set hold_endpoints   16

eco_session_load func $::env(LEAF_SPEF) leaf
set lines [eco_read_edits $::env(LEAF_EDITS)]
eco_replay $lines

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The mean, the port registers and offset as in flow/eco_port_clocks.tcl.
# That step is an input of every pass, so they move into
# flow/eco_session.tcl when the first pass runs again.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[is_flop_clock $pin]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set registers {}
set port_clock_pins [dict create]
foreach register [port_registers] {
  set pin [get_pins -quiet $register/CLK]
  if {[llength $pin] == 1 && [is_flop_clock $pin]} {
    lappend registers $register
    dict set port_clock_pins [get_full_name $pin] 1
  }
}

proc offset {pin} {
  return [expr {[get_property $pin arrival_max_rise] - $::mean}]
}

proc report_port_clocks {label} {
  set over 0
  set worst 0.0
  foreach register $::registers {
    set value [offset [get_pins $register/CLK]]
    if {abs($value) > 50.0} {
      incr over
    }
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  utl::info FLW 1070 [format "%s: %d port registers, %d over 50 ps from the mean, worst %+.1f ps." \
                        $label [llength $::registers] $over $worst]
}
report_port_clocks "With the pass's edits"
report_worst_slack -min

# ----------------------------------------------------------------------------
# Tests of a candidate
# ----------------------------------------------------------------------------

# Data and output pins of the flops on a leaf net
proc leaf_data_pins {net} {
  set pins {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![is_flop_clock $load]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $load]] {
      if {[get_property $pin direction] != "input" || ![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Everything a candidate is judged on, read before and after it: the
# leaf's and the upper net's loads (the leaf buffer's input among them)
# with arrival and slew, and the least hold and setup of the leaf's
# registers' data pins.
proc leaf_state {names leaf_net} {
  set loads {}
  foreach name $names {
    set load [get_pins $name]
    lappend loads [list $name [get_property $load arrival_max_rise] [eco_slew $load]]
  }
  set pins [leaf_data_pins $leaf_net]
  return [list $loads [eco_least $pins slack_min] [eco_least $pins slack_max]]
}

# Returns the reason that a candidate is refused, or "".
proc refusal {before after upper_pin_names} {
  lassign $before loads_before hold_before setup_before
  lassign $after loads_after hold_after setup_after
  set was [dict create]
  foreach load $loads_before {
    dict set was [lindex $load 0] [lrange $load 1 2]
  }
  foreach load $loads_after {
    lassign $load name arrival slew
    if {![dict exists $was $name]} {
      continue
    }
    lassign [dict get $was $name] arrival_before slew_before
    set pin [get_pins $name]
    if {$slew > max($slew_before, [eco_slew_limit $pin])} {
      return "slew"
    }
    if {[lsearch -exact $upper_pin_names $name] >= 0 && $arrival - $arrival_before > $::collateral_limit} {
      return "later loads"
    }
    set shift [expr {[dict exists $::correction $name] ? [dict get $::correction $name] : 0.0}]
    if {[dict exists $::port_clock_pins $name]
        && abs($arrival + $shift - $::mean) > max(abs($arrival_before + $shift - $::mean), $::port_start)} {
      return "port registers of the leaf"
    }
  }
  if {$hold_after < min($hold_before, $::hold_keep)} {
    return [format "hold %.1f to %.1f ps" $hold_before $hold_after]
  }
  if {$setup_after < min($setup_before, 0.0)} {
    return [format "setup %.1f to %.1f ps" $setup_before $setup_after]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

set drive_count 0

proc make_drive {edit} {
  {*}[lreplace $edit 6 6 [get_pins [lindex $edit 6]]]
}

proc take_back_drive {leaf_input upper_net} {
  set pin [get_pins $leaf_input]
  set net [get_nets -of_objects $pin]
  set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set input_pin [get_pins -of_objects $cell -filter "direction == input"]
  disconnect_pin $net $pin
  connect_pin [get_nets $upper_net] $pin
  disconnect_pin [get_nets $upper_net] $input_pin
  disconnect_pin $net [get_pins -of_objects $cell -filter "direction == output"]
  delete_instance $cell
  delete_net $net
  est::estimate_parasitic_net [get_nets $upper_net]
}

# A buffer that an edit put in front of a pin goes again.
proc take_back_buffer_at {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set input_pin [get_pins -of_objects $cell -filter "direction == input"]
  set input_net [get_nets -of_objects $input_pin]
  disconnect_pin $net $pin
  disconnect_pin $input_net $input_pin
  disconnect_pin $net [get_pins -of_objects $cell -filter "direction == output"]
  delete_instance $cell
  delete_net $net
  connect_pin $input_net $pin
  est::estimate_parasitic_net $input_net
}

set hold_count 0

# Endpoints under hold_keep of hold in the block, with their slack
proc short_hold_endpoints {} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_keep \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $short
}

# Delay cells at the endpoints that a candidate takes under hold_keep, or
# further under where they were, back to hold_keep or to what they had.
# Returns the edits made and their pins, or "" with every cell taken back
# where an endpoint is a port, there are more than hold_endpoints, or a
# cell would cost an endpoint setup.
proc mend_hold {short_before} {
  global hold_keep hold_cell hold_cell_delay hold_endpoints hold_count
  set short {}
  dict for {name slack} [short_hold_endpoints] {
    set target $hold_keep
    if {[dict exists $short_before $name]} {
      set target [dict get $short_before $name]
    }
    if {$slack < $target - 0.05} {
      lappend short [list $name $slack $target]
    }
  }
  if {[llength $short] > $hold_endpoints} {
    puts "    [llength $short] endpoints taken under $hold_keep ps of hold, more than $hold_endpoints"
    return ""
  }
  set edits {}
  set made {}
  foreach entry $short {
    lassign $entry name slack target
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] != 1} {
      puts "    hold endpoint $name is a port"
      foreach pin_name [lreverse $made] {
        take_back_buffer_at $pin_name
      }
      return ""
    }
    set net_name [get_full_name [get_nets -of_objects $endpoint]]
    set setup_before [get_property $endpoint slack_max]
    set count [expr {int(ceil(($target - $slack) / $hold_cell_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      set edit [list insert_buffer -buffer_cell $hold_cell -net $net_name -load_pins $name \
                  -location [eco_pin_location $endpoint] -buffer_name eco_leaf_hold_$hold_count \
                  -net_name eco_leaf_hold_net_$hold_count]
      incr hold_count
      {*}[lreplace $edit 6 6 $endpoint]
      lappend made $name
      lappend edits $edit
    }
    set setup_after [get_property $endpoint slack_max]
    puts [format "    %s: hold %+.1f ps (was %+.1f), %d delay cells, setup %+.1f to %+.1f ps" \
            $name $slack $target $count $setup_before $setup_after]
    if {$setup_after != "INF" && $setup_after < min($setup_before, 0.0)} {
      foreach pin_name [lreverse $made] {
        take_back_buffer_at $pin_name
      }
      return ""
    }
  }
  return [list $edits $made]
}

# A candidate is kept when it brings the register within port_goal or 5 ps
# nearer the mean.
proc meets {value here} {
  return [expr {abs($value) <= $::port_goal || abs($value) <= abs($here) - 5.0}]
}

set chosen {}
set driven 0
set left 0
foreach register $registers {
  set pin [get_pins $register/CLK]
  set here [offset $pin]
  if {$here <= $port_start} {
    continue
  }
  set leaf_net [get_nets -of_objects $pin]
  set leaf_driver [get_pins -of_objects $leaf_net -filter "direction == output"]
  if {[llength $leaf_driver] != 1 || ![get_property [get_cells -of_objects $leaf_driver] is_buffer]} {
    puts [format "  %+6.1f ps  %s  left (its clock net has no buffer as driver)" $here $register]
    incr left
    continue
  }
  set leaf_input [get_pins -of_objects [get_cells -of_objects $leaf_driver] -filter "direction == input"]
  set upper_net [get_nets -of_objects $leaf_input]
  set upper_driver [get_pins -of_objects $upper_net -filter "direction == output"]
  if {[llength $upper_driver] != 1} {
    puts [format "  %+6.1f ps  %s  left (its leaf buffer's input net has no single driver)" $here $register]
    incr left
    continue
  }
  set from [eco_pin_location $upper_driver]
  set to [eco_pin_location $leaf_input]
  set wire [eco_distance $from $to]
  if {$wire < $wire_start} {
    puts [format "  %+6.1f ps  %s  left (leaf buffer %.1f um from its upper net's driver)" $here $register $wire]
    incr left
    continue
  }
  set leaf_name [get_full_name $leaf_net]
  set upper_name [get_full_name $upper_net]
  set input_name [get_full_name $leaf_input]
  set upper_pin_names [lmap load [get_pins -of_objects $upper_net -filter "direction == input"] {get_full_name $load}]
  set leaf_pin_names [lmap load [get_pins -of_objects $leaf_net -filter "direction == input"] {get_full_name $load}]

  # The upper net is estimated before the candidates, and each offset is
  # the register's reading before that plus the change that a candidate
  # makes on the estimate, since the estimate of a long upper wire moves
  # every register below it (flow/eco_port_clocks.tcl). Port registers of
  # the leaf are judged so too.
  set state_names [concat $leaf_pin_names $upper_pin_names]
  set extracted [lindex [leaf_state $state_names $leaf_net] 0]
  est::estimate_parasitic_net $upper_net
  set before [leaf_state $state_names $leaf_net]
  set correction [dict create]
  foreach load $extracted estimated [lindex $before 0] {
    dict set correction [lindex $load 0] [expr {[lindex $load 1] - [lindex $estimated 1]}]
  }
  set here_estimated [offset $pin]
  set best ""
  set best_offset $here
  set held ""
  set held_offset $here
  set rejected [dict create]
  set tried 0
  foreach fraction $fractions {
    set place [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                 [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    foreach master $masters {
      set edit [list insert_buffer -buffer_cell $master -net $upper_name -load_pins $input_name \
                  -location $place -buffer_name eco_leaf_drive_$drive_count \
                  -net_name eco_leaf_drive_net_$drive_count]
      incr drive_count
      incr tried
      make_drive $edit
      set reached [expr {$here + [offset $pin] - $here_estimated}]
      set reason [refusal $before [leaf_state $state_names [get_nets $leaf_name]] \
                    [lsearch -all -inline -not -exact $upper_pin_names $input_name]]
      puts [format "    %s at %.2f: %+.1f ps%s" $master $fraction $reached \
              [expr {$reason == "" ? "" : ", refused: $reason"}]]
      if {abs($reached) < abs($best_offset)} {
        if {$reason == ""} {
          set best $edit
          set best_offset $reached
        } else {
          dict incr rejected [lindex $reason 0]
        }
      }
      if {[lindex $reason 0] == "hold" && abs($reached) < abs($held_offset)} {
        set held $edit
        set held_offset $reached
      }
      take_back_drive $input_name $upper_name
    }
  }
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set extra {}
  set made_extra {}
  if {($best == "" || ![meets $best_offset $here]) && $held != "" && [meets $held_offset $here]} {
    # The best candidate refused for hold alone, with delay cells at the
    # endpoints that it takes under hold_keep
    set short_before [short_hold_endpoints]
    make_drive $held
    set mended [mend_hold $short_before]
    if {$mended != ""} {
      lassign $mended extra made_extra
      set reason [refusal $before [leaf_state $state_names [get_nets $leaf_name]] \
                    [lsearch -all -inline -not -exact $upper_pin_names $input_name]]
      if {$reason == ""} {
        set best $held
        set best_offset [expr {$here + [offset $pin] - $here_estimated}]
      } else {
        puts "    with [llength $extra] delay cells still refused: $reason"
        foreach pin_name [lreverse $made_extra] {
          take_back_buffer_at $pin_name
        }
        set extra {}
        set made_extra {}
        take_back_drive $input_name $upper_name
      }
    } else {
      take_back_drive $input_name $upper_name
    }
  } elseif {$best != "" && [meets $best_offset $here]} {
    make_drive $best
  }
  if {$best == "" || ![meets $best_offset $here]} {
    puts [format "  %+6.1f ps  %s  left (wire %.1f um; best %+.1f ps of %d candidates; nearer ones refused: %s)" \
            $here $register $wire $best_offset $tried [expr {[dict size $rejected] ? $rejected : "none"}]]
    incr left
    continue
  }
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold_after < min($hold_before, $hold_keep)} {
    foreach pin_name [lreverse $made_extra] {
      take_back_buffer_at $pin_name
    }
    take_back_drive $input_name $upper_name
    puts [format "  %+6.1f ps  %s  left (best %+.1f ps takes the block's hold from %.1f to %.1f ps)" \
            $here $register $best_offset $hold_before $hold_after]
    incr left
    continue
  }
  lappend chosen $best {*}$extra
  incr driven
  puts [format "  %+6.1f ps  %s  now %+.1f ps: %s (wire %.1f um), %d delay cells" $here $register \
          [expr {$here + [offset $pin] - $here_estimated}] [lrange $best 0 8] $wire [llength $extra]]
}
utl::info FLW 1071 "$driven leaf buffer input wires given a buffer ([llength $chosen] edits), $left registers over $port_start ps left."
restore_extracted "the trials"
report_port_clocks "With the leaf drive edits"
report_worst_slack -max
report_worst_slack -min

set out [open $::env(LEAF_EDITS) a]
puts $out "# Far leaf drive (flow/eco_leaf_drive.tcl)"
foreach edit $chosen {
  puts $out $edit
}
close $out
