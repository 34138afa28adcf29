# ============================================================================
# eco_session.tcl   Timing session of an ECO pass after its decision
# ============================================================================

# Steps that run after a pass's decision read the routed block with its
# extracted parasitics in one mode, replay the decision's edits on it, and
# time the result. Nets that the edits change get placement estimates, and
# every other net keeps its extracted network (flow/eco_parasitics.tcl).

proc eco_session_read {mode spef name} {
  global routed_spef
  set routed_spef $spef
  set ::eco_parasitics_dir $::env(OBJECTS_DIR)/eco_parasitics_$name

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      set copy $::env(MODE_DIR)/[file tail $library]
      if {[string match *_SEQ_* [file tail $library]]} {
        if {![file exists $copy]} {
          utl::error FLW 1030 "No run-time library $copy."
        }
        set library $copy
      }
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(RESULTS_DIR)/5_route.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)

  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  grt::clear_route_guides
  source $::env(PROJECT_ROOT)/flow/eco_parasitics.tcl

  # Port delays refer to a register chosen when the constraints are read,
  # so they come after the parasitics.
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/l15_icache_$mode.sdc
  set_propagated_clock [all_clocks]
}

# A session that edits the netlist also needs the placer's grid for
# insert_buffer, and a resizer command that changes nothing ahead of the
# direct edits (EST-0104, see flow/hold_rebalance.tcl).
proc eco_session_load {mode spef name} {
  eco_session_read $mode $spef $name
  detailed_placement
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  set first_register [lindex [all_registers -edge_triggered] 0]
  set cells_before [llength [get_cells *]]
  remove_buffers $first_register
  if {[llength [get_cells *]] != $cells_before} {
    utl::error FLW 1031 "remove_buffers on [get_full_name $first_register] changed the netlist."
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc eco_read_edits {path} {
  if {![file exists $path]} {
    utl::error FLW 1032 "No edit file $path."
  }
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  return $lines
}

proc eco_move_pin {pin net} {
  set pin [get_pins $pin]
  set net [get_nets $net]
  set old_net [get_nets -of_objects $pin]
  disconnect_pin $old_net $pin
  connect_pin $net $pin
  est::estimate_parasitic_net $old_net
  est::estimate_parasitic_net $net
}

# The buffer that drives a net which has lost its last load, or ""
proc eco_unloaded_buffer {net} {
  set net [get_nets -quiet $net]
  if {[llength $net] != 1 || [get_pins -quiet -of_objects $net -filter "direction == input"] != ""
      || [get_ports -quiet -of_objects $net] != ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![get_property [get_cells -of_objects $driver] is_buffer]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# A buffer without loads goes with its output net, as the apply session
# takes it out (flow/hold_rebalance.tcl).
proc eco_remove_unloaded_buffer {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input_net [get_nets -of_objects $input]
  set output_net [get_nets -of_objects $output]
  disconnect_pin $input_net $input
  disconnect_pin $output_net $output
  delete_instance $cell
  delete_net $output_net
  est::estimate_parasitic_net $input_net
}

# One edit line as the apply session makes it, timed with estimates
proc eco_replay_edit {edit} {
  switch -- [lindex $edit 0] {
    remove_buffers {
      set cell [get_cells -quiet [lindex $edit 1]]
      if {[llength $cell] != 1} {
        utl::error FLW 1033 "No cell [lindex $edit 1] to remove."
      }
      set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[eco_unloaded_buffer $output_net] != ""} {
        eco_remove_unloaded_buffer $cell
      } else {
        remove_buffers $cell
      }
    }
    insert_buffer {
      {*}[lreplace $edit 6 6 [get_pins [lindex $edit 6]]]
    }
    replace_cell {
      {*}$edit
    }
    move_clock_pin {
      eco_move_pin [lindex $edit 1] [lindex $edit 2]
    }
    default {
      utl::error FLW 1034 "Unknown edit: $edit"
    }
  }
}

# Replays every edit line for which the filter command, given the line,
# returns 1, then reads the extracted networks back onto unchanged nets.
proc eco_replay {lines {filter ""}} {
  set count 0
  foreach edit $lines {
    if {$edit == "" || [string index $edit 0] == "#"} {
      continue
    }
    if {$filter != "" && ![{*}$filter $edit]} {
      continue
    }
    eco_replay_edit $edit
    incr count
  }
  restore_extracted "the replay of $count edits"
  return $count
}

# ----------------------------------------------------------------------------
# Pins and cells
# ----------------------------------------------------------------------------

proc eco_pin_location {pin} {
  set xy [[sta::sta_to_db_pin $pin] getAvgXY]
  return [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Fast delay through a cell, the lesser edge
proc eco_fast_delay {input output} {
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  return [expr {min($rise, $fall)}]
}

# Least hold and setup slack over pins, INF read as a large number
proc eco_least {pins property} {
  set least 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack != "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# ----------------------------------------------------------------------------
# Port registers and clock pins
# ----------------------------------------------------------------------------

# A flop's clock pin: not a macro's, a clock gate's or a buffer's
proc is_flop_clock {pin} {
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]
                && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]}]
}

proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact {clk ring_clk} [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port] && [get_name [get_property $path endpoint_clock]] == "clk"} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port] && [get_name [get_property $path startpoint_clock]] == "clk"} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $registers]
}

# Slew limits of the port register and leaf steps at the slow corner on
# estimates: flop clock pins 58 ps, which the decision's calibration (TT
# about 6% under SS, flow/hold_rebalance.tcl) puts under 55 ps at TT
# (limit 60), and buffer and gate inputs 290 ps (limit 320).
set eco_flop_slew_limit  58.0
set eco_other_slew_limit 290.0

proc eco_slew_limit {pin} {
  return [expr {[is_flop_clock $pin] ? $::eco_flop_slew_limit : $::eco_other_slew_limit}]
}

proc eco_slew {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew == "INF" ? 0.0 : $slew}]
}
