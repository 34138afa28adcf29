# ============================================================================
# hold_rebalance.tcl   Hold delay moved off failing setup paths
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set hold_keep  10.0
set hold_goal   5.0
set sram_goal  30.0
set hold_reach 60.0
set setup_keep 90.0

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# Sequential libraries from the run-time copies that the functional pass of
# flow/mode_repair.tcl writes, in which the ICG clock arc has no when
# condition.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    set copy $::env(MODE_DIR)/[file tail $library]
    if {[string match *_SEQ_* [file tail $library]]} {
      if {![file exists $copy]} {
        utl::error FLW 970 "No run-time library $copy."
      }
      set library $copy
    }
    read_liberty -corner $corner $library
  }
}

read_db $::env(RESULTS_DIR)/5_1_clock.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/l15_icache_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "Before the rebalance"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The placer's grid must stand before insert_buffer asks it for a legal
# site, or it divides by zero. The cells are legal already, so nothing
# moves.
detailed_placement
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Hold fix on the short branch
# ----------------------------------------------------------------------------

proc is_register {cell} {
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact {CLK clk rclk wclk} [get_property $input lib_pin_name]] >= 0} {
      return 1
    }
  }
  return 0
}

proc least_hold_slack {pins} {
  set least ""
  foreach pin $pins {
    if {$least == "" || [get_property $pin slack_min] < [get_property $least slack_min]} {
      set least $pin
    }
  }
  return $least
}

# The endpoint with the least hold slack behind a pin, found by following
# the load with the least hold slack forward
proc worst_hold_endpoint {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set cell [get_cells -of_objects $pin]
    if {[is_register $cell]} {
      return $pin
    }
    set loads {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net != ""} {
        lappend loads {*}[get_pins -of_objects $net -filter "direction == input"]
      }
    }
    set next [least_hold_slack $loads]
    if {$next == ""} {
      return ""
    }
    set pin $next
  }
  return ""
}

# The pin for a delay cell is the input nearest the failing endpoint, on
# the way back along its hold path, whose setup slack can take the cell,
# so that the long paths into the same endpoint keep their slack. The way
# back follows the input of each cell with the least hold slack, up to the
# register or macro that launches. "" when no pin qualifies.
proc short_branch_pin {endpoint} {
  global setup_keep
  set pin $endpoint
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[get_property $pin slack_max] >= $setup_keep} {
      return $pin
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[is_register $cell]} {
      return ""
    }
    set next [least_hold_slack [get_pins -of_objects $cell -filter "direction == input"]]
    if {$next == ""} {
      return ""
    }
    set pin $next
  }
  return ""
}

set inserted 0
proc insert_delay {pin} {
  global inserted
  set iterm [sta::sta_to_db_pin $pin]
  set xy [$iterm getAvgXY]
  set location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location $location -buffer_name eco_hold_$inserted \
    -net_name eco_hold_net_$inserted
  incr inserted
}

# ----------------------------------------------------------------------------
# Hold buffers on failing setup paths
# ----------------------------------------------------------------------------

# Hold repair before routing buffered some shared stems of bank control
# logic whose hold slack the routed block no longer needs, and the setup
# paths through them fail. Such a buffer is taken out when the hold slack
# behind it, less its own fast delay, stays above hold_keep, or when every
# hold path that it leaves short can take a delay cell on its own branch.
# Otherwise it goes back.
proc pin_min_delay {input output} {
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  return [expr {min($rise, $fall)}]
}

set removed 0
set restored 0
for {set round 0} {$round < 5} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match HB*xp67* [[$inst getMaster] getName]]} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup < 0} {
      lappend candidates [list [$inst getName] $setup]
    }
  }
  set removed_in_round 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set cell [get_cells $name]
    # remove_buffers with an empty list would strip every buffer.
    if {[llength $cell] != 1} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    set hold_after [expr {[get_property $output slack_min] - [pin_min_delay $input $output]}]
    if {$hold_after < -$hold_reach} {
      continue
    }
    set master [get_property $cell ref_name]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set iterm [sta::sta_to_db_pin $output]
    set xy [$iterm getAvgXY]
    set location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
    remove_buffers $cell
    set joined_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]

    set targets {}
    set fixable 1
    if {$hold_after < $hold_keep} {
      foreach load $loads {
        if {[get_property $load slack_min] >= $hold_goal} {
          continue
        }
        set endpoint [worst_hold_endpoint $load]
        set pin [expr {$endpoint == "" ? "" : [short_branch_pin $endpoint]}]
        if {$pin == ""} {
          set fixable 0
          break
        }
        lappend targets $pin
      }
    }
    if {!$fixable} {
      insert_buffer -buffer_cell $master -net $joined_net -load_pins $loads \
        -location $location -buffer_name $name
      incr restored
      continue
    }
    foreach pin [lsort -unique $targets] {
      insert_delay $pin
    }
    incr removed
    incr removed_in_round
  }
  if {$removed_in_round == 0} {
    break
  }
}
utl::info FLW 971 "$removed hold buffers taken off failing setup paths, $restored put back, $inserted delay cells on their short branches."
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Remaining hold misses
# ----------------------------------------------------------------------------

# Register and macro data pins; the loop leaves out path objects, which
# OpenSTA can no longer expand once a buffer has been removed. SRAM pins
# get sram_goal. The SRAM clock pins hang on leaves of the register tree,
# and their routed wires run later than the global route estimates: on the
# hold rebalance run bank 0's tag SRAM write address read +3.6 ps here and
# -23.1 ps at sign-off.
set data_pins {}
foreach pin [all_registers -data_pins] {
  set goal $hold_goal
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set goal $sram_goal
  }
  lappend data_pins [list $pin $goal]
}
for {set round 0} {$round < 6} {incr round} {
  set before $inserted
  foreach entry $data_pins {
    lassign $entry endpoint goal
    if {[get_property $endpoint slack_min] >= $goal} {
      continue
    }
    set pin [short_branch_pin $endpoint]
    if {$pin != ""} {
      insert_delay $pin
    }
  }
  if {$inserted == $before} {
    break
  }
}
utl::info FLW 972 "$inserted delay cells on short branches in all."
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Legalization and global route of the changed nets
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new cells move.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] == [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 973 "$changed cells new or put back."

global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "After the rebalance"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_1_rebalanced.odb
