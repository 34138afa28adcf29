# ============================================================================
# eco_port_clocks.tcl   Port register clocks tried and timed
# ============================================================================

# The decision's port register step (flow/hold_rebalance.tcl) picks a leaf
# net or a leaf buffer for a late register from a formula and writes the
# edit whatever the block reads after it. This session, run after the
# decision in every pass, replays the decision's other edits, takes out
# its port register edits, and for every port register still over
# port_start, latest first, times each candidate in turn: another clock
# net, a buffer of its own on an upper net, or a stronger master for a
# buffer of its clock path. The best candidate is kept when it brings the
# register within port_goal, or 5 ps nearer the mean, without taking a
# data pin of the register under hold_keep of hold or under zero of setup,
# a clock pin's slew over its limit, or another port register below the
# nets that it changes out of port_start; a stronger buffer must also keep
# the block's slacks. A buffer that a chosen move leaves without loads is
# taken out. The chosen edits replace the decision's.
#
# Offsets are predicted, not read: each port register starts from its
# offset on the extracted block after the replay, and each chosen edit adds
# the change that it made, read with the nets that it touches estimated
# both before and after it. A net that an edit or a trial changes keeps its
# placement estimate to the end of the session, and the estimate of an
# upper clock net moves every register below it by a few picoseconds (4 ps
# at the AXI4 address registers below the read clock's root net), which is
# the size of the margin that the step works in.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, PORT_SPEF (the extracted
# routed block), PORT_EDITS (the decision's edit file, rewritten).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl

# Arrivals here carry the late derate, so sign-off's 50 ps reads about 53.
# Moves of the release of 2369a08 routed up to 5 ps later than estimated.
# A register over port_start is tried, and aims at port_goal.
set port_start  48.0
set port_goal   40.0
set hold_keep   10.0
set hold_loss   1.0
set reach_limit 120.0
set leaf_tries  10
set tap_tries   4
set tap_masters {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set upsize_levels 3
set upsize_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

eco_session_load func $::env(PORT_SPEF) port
set block [ord::get_db_block]
# The block's own cells, whose names every session of the pass shares
set block_cells [dict create]
foreach cell [get_cells *] {
  dict set block_cells [get_full_name $cell] 1
}
set lines [eco_read_edits $::env(PORT_EDITS)]

# ----------------------------------------------------------------------------
# The decision's port register edits
# ----------------------------------------------------------------------------

proc is_port_edit {edit} {
  if {[lindex $edit 0] == "move_clock_pin"} {
    return [get_property [get_pins [lindex $edit 1]] is_clock]
  }
  if {[lindex $edit 0] == "insert_buffer"} {
    set name [lindex $edit [expr {[lsearch -exact $edit -buffer_name] + 1}]]
    return [regexp {^eco_port_(leaf|clock)_[0-9]+$} $name]
  }
  return 0
}

proc is_other_edit {edit} {
  return [expr {![is_port_edit $edit]}]
}

set dropped {}
set kept {}
foreach edit $lines {
  if {$edit == "" || [string index $edit 0] == "#"} {
    lappend kept $edit
  } elseif {[is_port_edit $edit]} {
    lappend dropped $edit
  } else {
    lappend kept $edit
  }
}
foreach edit $dropped {
  if {[lindex $edit 0] == "insert_buffer"} {
    set name [lindex $edit [expr {[lsearch -exact $edit -buffer_name] + 1}]]
    foreach other $kept {
      if {[string first $name $other] >= 0} {
        utl::error FLW 1040 "An edit that stays names $name: $other"
      }
    }
  }
}
utl::info FLW 1041 "[llength $dropped] port register edits of the decision taken out."
eco_replay $kept is_other_edit

# ----------------------------------------------------------------------------
# Port registers and clock nets
# ----------------------------------------------------------------------------

# clock_source as in the decision's port register step;
# flow/hold_rebalance.tcl is an input of the route stage, so it is not
# moved into a shared file until that stage runs again. is_flop_clock and
# port_registers are in flow/eco_session.tcl.
proc clock_source {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer]} {
      return [get_full_name $driver]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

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
  global mean
  return [expr {[get_property $pin arrival_max_rise] - $mean}]
}

# Port registers over 50 ps from the mean and the worst, with the offset
# that value_of gives for a register: read on the block, or predicted
proc report_port_clocks {label {value_of read_offset} {id 1042}} {
  global registers
  set over 0
  set worst 0.0
  foreach register $registers {
    set value [$value_of $register]
    if {abs($value) > 50.0} {
      incr over
    }
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  utl::info FLW $id [format "%s: %d port registers, %d over 50 ps from the mean, worst %+.1f ps." \
                       $label [llength $registers] $over $worst]
}

proc read_offset {register} {
  return [offset [get_pins $register/CLK]]
}
report_port_clocks "Without the decision's port register edits"
report_worst_slack -min

# Offsets on the extracted block, and the change that chosen edits add
set baseline [dict create]
set shift [dict create]
foreach register $registers {
  dict set baseline $register [read_offset $register]
  dict set shift $register 0.0
}

proc predicted {register} {
  return [expr {[dict get $::baseline $register] + [dict get $::shift $register]}]
}

proc arrival {register} {
  return [get_property [get_pins $register/CLK] arrival_max_rise]
}

# Port registers whose clock pins lie below a clock net, through buffers,
# inverters and the clock pins of clock gates; kept until an edit is chosen
set below_cache [dict create]
proc port_registers_below {net} {
  global below_cache port_clock_pins
  set name [get_full_name $net]
  if {[dict exists $below_cache $name]} {
    return [dict get $below_cache $name]
  }
  set found {}
  set queue [list $net]
  set seen [dict create $name 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $port_clock_pins $load_name]} {
        lappend found [get_full_name [get_cells -of_objects $load]]
        continue
      }
      set cell [get_cells -of_objects $load]
      set gate [string match ICG* [get_property $cell ref_name]]
      if {$gate && [get_property $load lib_pin_name] != "CLK"} {
        continue
      }
      if {$gate || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net] == 1 && $output_net != "NULL"
              && ![dict exists $seen [get_full_name $output_net]]} {
            dict set seen [get_full_name $output_net] 1
            lappend queue $output_net
          }
        }
      }
    }
  }
  dict set below_cache $name $found
  return $found
}

# Leaf nets by clock source, with the mean arrival of their flops, and
# every buffered clock net by source, with its driver's arrival
set leaves [dict create]
set branches [dict create]
foreach db_net [$block getNets] {
  if {[$db_net getSigType] != "CLOCK"} {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![get_property [get_cells -of_objects $driver] is_buffer]} {
    continue
  }
  set source [clock_source $net]
  dict lappend branches $source [list [get_full_name $net] [get_property $driver arrival_max_rise] \
                                   [eco_pin_location $driver]]
  set sinks {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[is_flop_clock $load]} {
      lappend sinks [get_property $load arrival_max_rise]
    }
  }
  if {[llength $sinks] > 0} {
    set average [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    dict lappend leaves $source [list [get_full_name $net] $average [eco_pin_location $driver]]
  }
}

# ----------------------------------------------------------------------------
# Candidates, each timed
# ----------------------------------------------------------------------------

# The register's data and output pins must keep hold_keep of hold, or what
# they had if less, and must not fail setup where they did not.
proc register_pins {register} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $register]] {
    if {[get_property $pin direction] != "input" || ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  return [list [eco_least $pins slack_min] [eco_least $pins slack_max]]
}

proc slacks_allow {before after} {
  global hold_keep
  lassign $before hold setup
  lassign $after hold_after setup_after
  return [expr {$hold_after >= min($hold, $hold_keep) && $setup_after >= min($setup, 0.0)}]
}

set tap_count 0

# insert_buffer appends a number to the names that it is given, so a tap
# is found as the driver of the pin's net.
proc take_back_tap {cell pin old_net} {
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  disconnect_pin $output_net $pin
  connect_pin [get_nets $old_net] $pin
  disconnect_pin $input_net [get_pins -of_objects $cell -filter "direction == input"]
  disconnect_pin $output_net [get_pins -of_objects $cell -filter "direction == output"]
  delete_instance $cell
  delete_net $output_net
  est::estimate_parasitic_net $input_net
  est::estimate_parasitic_net [get_nets $old_net]
}

# A candidate adds a load to its clock net, which delays every sink below
# that net: a leaf buffer on an upper net can move hundreds of registers.
# The other loads of the net may come at most collateral_limit later, and
# no port register below the net, or below the net that the register
# leaves, may pass port_start by the prediction where it was within.
set collateral_limit 2.0

# A candidate must not take a clock pin's slew over the limit where it was
# within. In the release of 6498afc, the first pass's buffers at an upper
# net's driver reached their registers over 115 um of wire (102.9 ps at TT
# at bank 3's lru[45], limit 60), and the third pass moved registers back
# from the decision's split of those nets (flow/hold_rebalance.tcl) onto
# them, which left the split's buffers without a load. Slews here are the
# slow corner's on estimates; flop clock pins count from 58 ps, which the
# decision's calibration (TT about 6% under SS) puts under 55 ps at TT, and
# buffer and gate inputs from 290 ps (limit 320). The limits and
# eco_slew are in flow/eco_session.tcl.

# A candidate is a list of edits on the register's clock pin, made in
# order and taken back in reverse, back to the net that the pin had.
proc make_candidate {register edits} {
  set pin [get_pins $register/CLK]
  set made {}
  foreach edit $edits {
    if {[lindex $edit 0] == "move_clock_pin"} {
      eco_move_pin [lindex $edit 1] [lindex $edit 2]
    } elseif {[lindex $edit 0] == "replace_cell"} {
      set cell [get_cells [lindex $edit 1]]
      set ::replaced_master([lindex $edit 1]) [get_property $cell ref_name]
      replace_cell [lindex $edit 1] [lindex $edit 2]
    } else {
      {*}[lreplace $edit 6 6 $pin]
    }
  }
  return $edits
}

proc take_back_candidate {register made old_net} {
  set pin [get_pins $register/CLK]
  foreach edit [lreverse $made] {
    if {[lindex $edit 0] == "insert_buffer"} {
      set tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      take_back_tap $tap $pin [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == input"]]]
    } elseif {[lindex $edit 0] == "replace_cell"} {
      replace_cell [lindex $edit 1] $::replaced_master([lindex $edit 1])
    }
  }
  if {[get_full_name [get_nets -of_objects $pin]] != $old_net} {
    eco_move_pin [get_full_name $pin] $old_net
  }
}

# The nets that a candidate changes: the net that gains a load (or, for a
# stronger buffer, its input net, whose other loads see its larger pin)
# and the net that loses one (or the buffer's output net). Both are
# estimated before and after the candidate.
proc candidate_nets {register edits} {
  set first [lindex $edits 0]
  if {[lindex $first 0] == "replace_cell"} {
    set cell [get_cells [lindex $first 1]]
    return [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] \
              [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  }
  set target [get_nets [lindex $first [expr {[lindex $first 0] == "move_clock_pin" ? 2 : 4}]]]
  return [list $target [get_nets -of_objects [get_pins $register/CLK]]]
}

proc block_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# A stronger clock buffer moves every register below it, so the block's
# least hold, its worst setup and its total negative setup slack must hold
# too, each within block_loss of what it was, or at hold_keep and zero.
proc block_allows {before after} {
  lassign $before hold setup total
  lassign $after hold_after setup_after total_after
  return [expr {$hold_after >= min($hold - $::hold_loss, $::hold_keep)
                && $setup_after >= min($setup - $::hold_loss, 0.0)
                && $total_after >= $total - $::hold_loss}]
}

# Returns the offset that a candidate reaches and the change that it makes
# at each port register below the nets that it touches, or "" when that is
# no nearer the mean than to_beat or the candidate is refused. Both nets
# are estimated before the candidate is made, so that the change read is
# the candidate's own. The slacks, which take the longest to update, are
# read only for an offset that beats to_beat.
proc try_candidate {register edits to_beat before} {
  global rejected
  set pin [get_pins $register/CLK]
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set resize [expr {[lindex $edits 0 0] == "replace_cell"}]
  lassign [candidate_nets $register $edits] target losing
  est::estimate_parasitic_net $target
  est::estimate_parasitic_net $losing
  set others [get_pins -of_objects $target -filter "direction == input"]
  set others_before [lmap other $others {get_property $other arrival_max_rise}]
  set slews_before [lmap other $others {eco_slew $other}]
  set below [lsort -unique [concat [port_registers_below $target] [port_registers_below $losing]]]
  set below_before [lmap other $below {arrival $other}]
  set own_before [arrival $register]
  if {$resize} {
    set block_before [block_slacks]
  }

  set made [make_candidate $register $edits]
  set reached [expr {[predicted $register] + [arrival $register] - $own_before}]
  set changes [dict create $register [expr {[arrival $register] - $own_before}]]
  set allowed [expr {abs($reached) < abs($to_beat)}]
  if {$allowed} {
    foreach other $others arrival $others_before {
      if {[get_property $other arrival_max_rise] - $arrival > $::collateral_limit} {
        set allowed 0
        dict incr rejected "later loads"
        break
      }
    }
  }
  if {$allowed} {
    foreach other $below arrival $below_before {
      if {$other == $register} {
        continue
      }
      set change [expr {[arrival $other] - $arrival}]
      dict set changes $other $change
      set was [predicted $other]
      if {abs($was + $change) > max(abs($was), $::port_start)} {
        set allowed 0
        dict incr rejected "port registers below"
        break
      }
    }
  }
  if {$allowed && [eco_slew $pin] > $::eco_flop_slew_limit} {
    set allowed 0
    dict incr rejected "slew"
  }
  if {$allowed} {
    foreach other $others slew $slews_before {
      if {[eco_slew $other] > max($slew, [eco_slew_limit $other])} {
        set allowed 0
        dict incr rejected "slew"
        break
      }
    }
  }
  if {$allowed && ![slacks_allow $before [pin_slacks [register_pins $register]]]} {
    set allowed 0
    dict incr rejected "slack"
  }
  if {$allowed && $resize && ![block_allows $block_before [block_slacks]]} {
    set allowed 0
    dict incr rejected "block slack"
  }
  take_back_candidate $register $made $old_net
  return [expr {$allowed ? [list $reached $changes] : ""}]
}

# Leaf nets of the same source, nearest the mean first, counting 1 ps for
# every 5 um of wire. Upper nets of the same source with a buffer of each
# master at the register, at the net's driver or halfway, since a weak
# buffer at the register hangs a long wire on the upper net. A register
# earlier than the goal also gets one to three BUFx2 in front of its
# clock pin.
proc candidates {register} {
  global leaves branches mean reach_limit leaf_tries tap_tries tap_masters tap_count
  set pin [get_pins $register/CLK]
  set net [get_full_name [get_nets -of_objects $pin]]
  set source [clock_source [get_nets -of_objects $pin]]
  set location [eco_pin_location $pin]
  set here [predicted $register]
  set pin_name [get_full_name $pin]
  set found {}

  set scored {}
  if {[dict exists $leaves $source]} {
    foreach leaf [dict get $leaves $source] {
      lassign $leaf name average driver
      set reach [eco_distance $driver $location]
      if {$name != $net && $reach < $reach_limit} {
        lappend scored [list $name [expr {abs($average - $mean + 0.2 * $reach)}]]
      }
    }
  }
  foreach entry [lrange [lsort -real -index 1 $scored] 0 [expr {$leaf_tries - 1}]] {
    lappend found [list [list move_clock_pin $pin_name [lindex $entry 0]]]
  }

  set scored {}
  if {[dict exists $branches $source]} {
    foreach branch [dict get $branches $source] {
      lassign $branch name arrival driver
      set reach [eco_distance $driver $location]
      if {$name != $net && $reach < $reach_limit} {
        lappend scored [list $name [expr {abs($arrival + 20.0 + 0.2 * $reach - $mean)}] $driver]
      }
    }
  }
  foreach entry [lrange [lsort -real -index 1 $scored] 0 [expr {$tap_tries - 1}]] {
    lassign $entry branch_name score driver
    set places [list $location $driver [list [expr {([lindex $location 0] + [lindex $driver 0]) / 2.0}] \
                                           [expr {([lindex $location 1] + [lindex $driver 1]) / 2.0}]]]
    foreach place $places {
      foreach master $tap_masters {
        set name eco_port_tap_$tap_count
        lappend found [list [list move_clock_pin $pin_name $branch_name] \
                         [list insert_buffer -buffer_cell $master -net $branch_name -load_pins $pin_name \
                            -location $place -buffer_name $name -net_name eco_port_tap_net_$tap_count]]
        incr tap_count
      }
    }
  }

  # Stronger masters for the buffers of the register's clock path, up to
  # upsize_levels above its pin, which bring every register below earlier
  set current [get_nets -of_objects $pin]
  for {set level 0} {$level < $::upsize_levels} {incr level} {
    set driver [get_pins -quiet -of_objects $current -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer]} {
      break
    }
    set rank [lsearch -exact $::upsize_masters [get_property $cell ref_name]]
    if {$rank >= 0} {
      foreach stronger [lrange $::upsize_masters [expr {$rank + 1}] end] {
        lappend found [list [list replace_cell [get_full_name $cell] $stronger]]
      }
    }
    set current [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }

  # insert_buffer numbers the net names that it is given, so each link of
  # a chain names the register's first net, which it ignores for a single
  # load pin (RSZ-0069) and takes the pin's net.
  if {$here < 0} {
    set chain {}
    for {set count 0} {$count < 3} {incr count} {
      set name eco_port_tap_$tap_count
      lappend chain [list insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin_name \
                       -location $location -buffer_name $name -net_name eco_port_tap_net_$tap_count]
      incr tap_count
      lappend found $chain
    }
  }
  return $found
}

# A move that took the last load off a buffer's net, such as the
# decision's split of a clock net, leaves that buffer unloaded: it goes.
# A buffer of the block goes by a remove_buffers edit. A buffer that an
# edit of this pass inserted has a name that insert_buffer numbered, which
# the apply session need not repeat, so that edit is dropped instead,
# unless another edit names its buffer or net.
proc take_out_unloaded {net pin_name} {
  global kept
  set unloaded [eco_unloaded_buffer $net]
  if {$unloaded == ""} {
    return ""
  }
  set index -1
  set length 0
  foreach edit $kept position [lsearch -all $kept *] {
    if {[lindex $edit 0] != "insert_buffer"} {
      continue
    }
    set buffer [lindex $edit [expr {[lsearch -exact $edit -buffer_name] + 1}]]
    set net_name [lindex $edit [expr {[lsearch -exact $edit -net_name] + 1}]]
    set loads [lindex $edit [expr {[lsearch -exact $edit -load_pins] + 1}]]
    if {[string match $buffer* $unloaded] && [string match $net_name* $net]
        && [lsearch -exact [concat {*}$loads] $pin_name] >= 0 && [string length $buffer] > $length} {
      set index $position
      set length [string length $buffer]
    }
  }
  if {$index < 0} {
    set named 0
    foreach other $kept {
      if {[string first $unloaded $other] >= 0} {
        set named 1
      }
    }
    if {[dict exists $::block_cells $unloaded] && !$named} {
      eco_remove_unloaded_buffer [get_cells $unloaded]
      lappend ::chosen [list remove_buffers $unloaded]
      return "$unloaded, left without loads, removed"
    }
    return "$unloaded left without loads: no edit inserted it and it is not the block's own"
  }
  set edit [lindex $kept $index]
  set buffer [lindex $edit [expr {[lsearch -exact $edit -buffer_name] + 1}]]
  set net_name [lindex $edit [expr {[lsearch -exact $edit -net_name] + 1}]]
  foreach other $kept {
    if {$other != $edit && ([string first $buffer $other] >= 0 || [string first $net_name $other] >= 0)} {
      return "$unloaded left without loads: another edit names $buffer or $net_name"
    }
  }
  eco_remove_unloaded_buffer [get_cells $unloaded]
  set kept [lreplace $kept $index $index]
  return "$unloaded, left without loads, taken out with the edit that inserted it"
}

set chosen {}
set kept_as_is 0
set order [lsort -real -decreasing -index 1 [lmap register $registers {list $register [expr {abs([predicted $register])}]}]]
foreach entry $order {
  set register [lindex $entry 0]
  set pin [get_pins $register/CLK]
  set here [predicted $register]
  if {abs($here) <= $port_start} {
    continue
  }
  set best ""
  set best_offset $here
  set best_changes ""
  set rejected [dict create]
  set before [pin_slacks [register_pins $register]]
  set tried [candidates $register]
  foreach candidate $tried {
    set result [try_candidate $register $candidate $best_offset $before]
    if {$result != "" && abs([lindex $result 0]) < abs($best_offset)} {
      set best $candidate
      lassign $result best_offset best_changes
    }
  }
  if {$best == "" || (abs($best_offset) > $port_goal && abs($best_offset) > abs($here) - 5.0)} {
    puts [format "  %+6.1f ps  %s  left (best %+.1f ps of %d candidates; nearer ones refused: %s)" \
            $here $register $best_offset [llength $tried] [expr {[dict size $rejected] ? $rejected : "none"}]]
    incr kept_as_is
    continue
  }
  # A moved clock also moves the hold of paths that the register's own
  # pins do not end, so the block's least hold must not fall by more than
  # hold_loss where it is under hold_keep: nets that earlier steps of the
  # pass left estimated can take that reading under hold_keep, and in the
  # third pass of the release of the ECO flow of 4b734e6 it read -14.0 ps
  # against +9.7 ps before the trials, so that any loss refused the best
  # candidates (0.8 ps each).
  set pin_net [get_full_name [get_nets -of_objects $pin]]
  foreach net [candidate_nets $register $best] {
    est::estimate_parasitic_net $net
  }
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set made [make_candidate $register $best]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold_after < min($hold_before - $hold_loss, $hold_keep)} {
    take_back_candidate $register $made $pin_net
    puts [format "  %+6.1f ps  %s  left (best %+.1f ps takes the block's hold from %.1f to %.1f ps)" \
            $here $register $best_offset $hold_before $hold_after]
    incr kept_as_is
    continue
  }
  lappend chosen {*}$made
  dict for {other change} $best_changes {
    dict set shift $other [expr {[dict get $shift $other] + $change}]
  }
  set below_cache [dict create]
  set note [take_out_unloaded $pin_net [get_full_name $pin]]
  if {$note != ""} {
    puts "            $note"
  }
  puts [format "  %+6.1f ps  %s  now %+.1f ps: %s" $here $register [predicted $register] \
          [join [lmap edit $best {lrange $edit 0 4}] "; "]]
}
utl::info FLW 1043 "[llength $chosen] port register edits chosen, $kept_as_is registers over the goal left."
report_port_clocks "Predicted with the chosen edits" predicted 1044
# The trials left estimates on the nets that they touched and gave back;
# the nets that the chosen edits change keep theirs.
restore_extracted "the trials"
report_port_clocks "Read with the changed nets estimated"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

set out [open $::env(PORT_EDITS) w]
foreach edit $kept {
  puts $out $edit
}
puts $out "# Port register clocks (flow/eco_port_clocks.tcl)"
foreach edit $chosen {
  puts $out $edit
}
close $out
