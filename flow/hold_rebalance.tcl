# ============================================================================
# hold_rebalance.tcl   Hold delay and setup rebalance before each route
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

read_db $::env(RESULTS_DIR)/$::env(REBALANCE_IN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# A routed pass decides from the parasitics extracted from the detailed
# route before it, whose guides the next route follows, and writes its
# edits to a file. Changed nets then get placement estimates, since the
# global route, cleared here, would stop on them with GRT-0703 before the
# incremental route ends. Another session applies the edits to the
# globally routed database. The SRAM pins need no extra goal there.
set routed_spef [expr {[info exists ::env(REBALANCE_SPEF)] ? $::env(REBALANCE_SPEF) : ""}]
set edits_file  [expr {[info exists ::env(REBALANCE_EDITS)] ? $::env(REBALANCE_EDITS) : ""}]
if {$routed_spef == ""} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
  grt::clear_route_guides
  set hold_goal 10.0
  set sram_goal 10.0
}

# The constraints come after the parasitics, because the port delays refer
# to the register nearest the mean clock arrival, which is chosen when
# they are read.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/l15_icache_func.sdc
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  utl::info FLW 974 "Port delays refer to $key."
}

puts "Before the rebalance"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Legalization and global route of the changed nets
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new cells move.
proc legalize_new_cells {} {
  global masters_before
  set block [ord::get_db_block]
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
}

proc write_result {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "After the rebalance"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/$::env(REBALANCE_OUT)
}

# The placer's grid must stand before insert_buffer asks it for a legal
# site, or it divides by zero. The cells are legal already, so nothing
# moves.
detailed_placement
if {$routed_spef == ""} {
  global_route -start_incremental -allow_congestion
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# The edits of a routed pass, each followed by a timing update, which
# routes the nets that it changed.
if {$edits_file != ""} {
  set edits_in [open $edits_file]
  set count 0
  foreach edit [split [read $edits_in] "\n"] {
    if {$edit == "" || [string index $edit 0] == "#"} {
      continue
    }
    if {[lindex $edit 0] == "remove_buffers"} {
      # remove_buffers with an empty list would strip every buffer.
      set cell [get_cells -quiet [lindex $edit 1]]
      if {[llength $cell] != 1} {
        utl::error FLW 976 "No cell [lindex $edit 1] to remove."
      }
      remove_buffers $cell
    } elseif {[lindex $edit 0] == "insert_buffer"} {
      {*}[lreplace $edit 6 6 [get_pins [lindex $edit 6]]]
    } else {
      {*}$edit
    }
    sta::worst_slack_cmd min
    incr count
  }
  close $edits_in
  utl::info FLW 977 "$count edits applied from $edits_file."
  legalize_new_cells
  write_result
  exit
}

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
set edits {}
proc insert_delay {pin} {
  global inserted edits
  set iterm [sta::sta_to_db_pin $pin]
  set xy [$iterm getAvgXY]
  set location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net $net_name \
    -load_pins $pin -location $location -buffer_name eco_hold_$inserted \
    -net_name eco_hold_net_$inserted
  lappend edits [list insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net $net_name \
    -load_pins [get_full_name $pin] -location $location -buffer_name eco_hold_$inserted \
    -net_name eco_hold_net_$inserted]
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
    if {$routed_spef != "" && $hold_after < $hold_keep} {
      continue
    }
    set master [get_property $cell ref_name]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set iterm [sta::sta_to_db_pin $output]
    set xy [$iterm getAvgXY]
    set location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
    remove_buffers $cell
    lappend edits [list remove_buffers $name]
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
# Sizing with the routed parasitics
# ----------------------------------------------------------------------------

# Only sizing and threshold swaps, which the edit file carries as cell
# replacements. Paths expanded after remove_buffers can abort OpenSTA, so
# the worst endpoints are listed from pin slacks.
proc worst_setup_endpoints {count} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack != "INF" && $slack < 0} {
      lappend ends [list [get_full_name $pin] $slack]
    }
  }
  foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
    puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

if {$routed_spef != ""} {
  puts "Worst setup endpoints before sizing"
  worst_setup_endpoints 30
  set masters_sized [dict create]
  foreach inst [$block getInsts] {
    dict set masters_sized [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters_sized $name] && [dict get $masters_sized $name] != $master} {
      lappend edits [list replace_cell $name $master]
      incr resized
    }
  }
  utl::info FLW 978 "$resized cells resized for setup."
  report_worst_slack -max
  report_tns
  puts "Worst setup endpoints after sizing"
  worst_setup_endpoints 30
}

# ----------------------------------------------------------------------------
# Slew with the routed parasitics
# ----------------------------------------------------------------------------

# The routed block of the clock balance run had 72 signal pins up to 335
# ps against the 320 ps limit at SS, in the return crossbar and bank 3's
# miss unit. The driver of each signal net with a load over slew_goal
# moves up one drive strength in its family and threshold voltage, which
# the edit file carries as a cell replacement.
proc drive_strength {master} {
  if {![regexp {x(\d+)(p(\d+))?f?_ASAP7} $master -> whole _ fraction]} {
    return ""
  }
  return [expr {$fraction == "" ? double($whole) : double("$whole.$fraction")}]
}

proc stronger_master {master} {
  if {![regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_.*)$} $master -> family suffix]} {
    return ""
  }
  set strength [drive_strength $master]
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${family}x*${suffix}] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $name]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    set candidate [drive_strength $name]
    if {$usable && $candidate > $strength && ($best == "" || $candidate < [drive_strength $best])} {
      set best $name
    }
  }
  return $best
}

if {$routed_spef != ""} {
  set slew_goal 300.0
  set upsized 0
  foreach driver [get_pins -hierarchical -filter "direction == output"] {
    set db_pin [sta::sta_to_db_pin $driver]
    if {$db_pin == "NULL" || [$db_pin getNet] == "NULL" || [[$db_pin getNet] getSigType] != "SIGNAL"} {
      continue
    }
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew != "INF" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $slew_goal} {
      continue
    }
    set inst [$db_pin getInst]
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master == ""} {
      continue
    }
    replace_cell [$inst getName] $master
    lappend edits [list replace_cell [$inst getName] $master]
    incr upsized
  }
  utl::info FLW 979 "$upsized drivers of nets over $slew_goal ps of slew upsized."
  report_worst_slack -max
  report_tns
}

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
    if {$pin == ""} {
      continue
    }
    insert_delay $pin
  }
  if {$inserted == $before} {
    break
  }
}
utl::info FLW 972 "$inserted delay cells on short branches in all."
report_worst_slack -max
report_worst_slack -min
report_tns

if {$routed_spef != ""} {
  set edits_out [open $::env(RESULTS_DIR)/$::env(REBALANCE_OUT) w]
  puts $edits_out "# Generated by flow/hold_rebalance.tcl from the first detailed route's parasitics"
  foreach edit $edits {
    puts $edits_out $edit
  }
  close $edits_out
  utl::info FLW 975 "[llength $edits] edits written."
  exit
}

legalize_new_cells
write_result
