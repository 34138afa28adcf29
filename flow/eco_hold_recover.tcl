# ============================================================================
# eco_hold_recover.tcl   Hold cells taken back where every mode allows
# ============================================================================

# Hold is repaired after the tree with placement parasitics and after the
# global route with its own, and the clock steps and the routing that
# follow change the arrivals on both sides. In the release of 2369a08 the
# hold cells (HB) read 8.23% of cell area after the tree, 11.04% after the
# global-route stage and 11.50% routed, while most of them had 40 to 90 ps
# of hold slack left at their outputs on the final block, against about
# 40 ps of fast delay each. This step, run in the first ECO pass after the
# decision, takes such cells out until the hold cells fall to share_goal
# of cell area.
#
# Three phases, each mode in a session of its own, side by side. The table
# phase replays the decision's edits and writes each hold cell's surplus,
# its hold slack at the output less its own fast delay. The choose phase
# orders the cells by their least surplus over the modes and takes them
# out one at a time, with the cell's loads moved to its input net, keeping
# each removal only if every moved load keeps keep_hold of hold, its slew
# stays under slew_cap (or what it was), and the driver does not fall
# under zero of setup (or what it had). The merge phase takes the cells
# that all three modes kept, in that order, up to share_goal, and appends
# their removal to the decision's edit file. A cell kept by every mode can
# be removed together with any others kept by every mode, since removing
# fewer cells only adds hold delay.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, RECOVER_PHASE (table,
# choose or merge), RECOVER_MODE, RECOVER_SPEF (the extracted routed
# block), RECOVER_EDITS (the decision's edit file), RECOVER_DIR (tables).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl

set keep_hold  15.0
set slew_cap   256.0
set share_goal 9.0
set modes      {func capture shift}
set phase      $::env(RECOVER_PHASE)
set work       $::env(RECOVER_DIR)
file mkdir $work

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

proc read_rows {path} {
  if {![file exists $path]} {
    utl::error FLW 1050 "No file $path."
  }
  set in [open $path]
  set rows {}
  foreach line [split [read $in] "\n"] {
    if {$line != "" && [string index $line 0] != "#"} {
      lappend rows [split $line "\t"]
    }
  }
  close $in
  return $rows
}

if {$phase == "merge"} {
  set kept_by [dict create]
  foreach mode $modes {
    foreach row [read_rows $work/kept_$mode.tsv] {
      dict incr kept_by [lindex $row 0]
    }
  }
  set areas [read_rows $work/areas.tsv]
  lassign [lindex $areas 0] cells_area hold_area
  set removed {}
  set removed_area 0.0
  foreach row [read_rows $work/order.tsv] {
    lassign $row name surplus area
    if {[expr {100.0 * $hold_area / $cells_area}] <= $share_goal} {
      break
    }
    if {![dict exists $kept_by $name] || [dict get $kept_by $name] != [llength $modes]} {
      continue
    }
    lappend removed $name
    set hold_area [expr {$hold_area - $area}]
    set cells_area [expr {$cells_area - $area}]
    set removed_area [expr {$removed_area + $area}]
  }
  set out [open $::env(RECOVER_EDITS) a]
  puts $out "# Hold cells with hold to spare in every mode (flow/eco_hold_recover.tcl)"
  foreach name $removed {
    puts $out [list remove_buffers $name]
  }
  close $out
  utl::info FLW 1051 [format "%d hold cells (%.1f um2) taken out, hold cells now %.2f%% of cell area." \
                        [llength $removed] $removed_area [expr {100.0 * $hold_area / $cells_area}]]
  exit
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set mode $::env(RECOVER_MODE)
eco_session_load $mode $::env(RECOVER_SPEF) recover_$mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells of the routed block, before the decision's edits add any
set routed_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend routed_cells [$inst getName]
  }
}
eco_replay [eco_read_edits $::env(RECOVER_EDITS)]

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A cell whose input or output net is a port's stays.
proc candidate_pins {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return ""
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input_net [get_nets -quiet -of_objects $input]
  set output_net [get_nets -quiet -of_objects $output]
  if {$input_net == "" || $output_net == ""
      || [get_ports -quiet -of_objects $input_net] != ""
      || [get_ports -quiet -of_objects $output_net] != ""} {
    return ""
  }
  return [list $input $output $input_net $output_net]
}

proc surplus {name} {
  set pins [candidate_pins $name]
  if {$pins == ""} {
    return ""
  }
  lassign $pins input output
  set slack [get_property $output slack_min]
  if {$slack == "INF"} {
    return 1e6
  }
  return [expr {$slack - [eco_fast_delay $input $output]}]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

if {$phase == "table"} {
  set out [open $work/table_$mode.tsv w]
  puts $out "# Hold cell, surplus in ps, area in um2 ($mode)"
  foreach name $routed_cells {
    set value [surplus $name]
    if {$value != ""} {
      puts $out "$name\t$value\t[cell_area [$block findInst $name]]"
    }
  }
  close $out

  # Cell area as make check_final counts it, after the decision's edits
  if {$mode == "func"} {
    set cells_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} $master_name]} {
        continue
      }
      set area [cell_area $inst]
      set cells_area [expr {$cells_area + $area}]
      if {[string match HB* $master_name]
          || ([regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* $master_name])} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
    set out [open $work/areas.tsv w]
    puts $out "# Cell area and hold cell area in um2 after the decision's edits"
    puts $out "$cells_area\t$hold_area"
    close $out
    utl::info FLW 1052 [format "Hold cells %.1f of %.1f um2 (%.2f%%) after the decision's edits." \
                          $hold_area $cells_area [expr {100.0 * $hold_area / $cells_area}]]
  }
  utl::info FLW 1053 "Surplus of [llength $routed_cells] hold cells written ($mode)."
  exit
}

# ----------------------------------------------------------------------------
# Choose
# ----------------------------------------------------------------------------

# The order is the same in every mode: least surplus over the modes, the
# largest first. The func session writes it for the merge.
set least [dict create]
set areas [dict create]
foreach table_mode $modes {
  foreach row [read_rows $work/table_$table_mode.tsv] {
    lassign $row name value area
    dict set areas $name $area
    if {![dict exists $least $name] || $value < [dict get $least $name]} {
      dict set least $name $value
    }
  }
}
set order {}
dict for {name value} $least {
  if {$value >= $keep_hold} {
    lappend order [list $name $value [dict get $areas $name]]
  }
}
set order [lsort -real -decreasing -index 1 [lsort -index 0 $order]]
if {$mode == "func"} {
  set out [open $work/order.tsv w]
  puts $out "# Hold cell, least surplus over the modes in ps, area in um2"
  foreach entry $order {
    puts $out [join $entry "\t"]
  }
  close $out
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc driver_pin {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Takes the cell out of the timing graph: its loads move to its input net
# and its input is left open. Returns 1 when the removal stands.
proc try_removal {name} {
  global keep_hold slew_cap
  set pins [candidate_pins $name]
  if {$pins == ""} {
    return 0
  }
  lassign $pins input output input_net output_net
  set loads [get_pins -of_objects $output_net -filter "direction == input"]
  set driver [driver_pin $input_net]
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    return 0
  }
  set setup_before [get_property $driver slack_max]
  set slews_before [lmap load $loads {pin_slew $load}]

  foreach load $loads {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  disconnect_pin $input_net $input
  est::estimate_parasitic_net $input_net
  est::estimate_parasitic_net $output_net

  set allowed 1
  set setup_after [get_property $driver slack_max]
  if {$setup_before != "INF" && $setup_after < min($setup_before, 0.0)} {
    set allowed 0
  }
  foreach load $loads slew_before $slews_before {
    set hold [get_property $load slack_min]
    if {($hold != "INF" && $hold < $keep_hold) || [pin_slew $load] > max($slew_before, $slew_cap)} {
      set allowed 0
      break
    }
  }
  if {$allowed} {
    return 1
  }

  connect_pin $input_net $input
  foreach load $loads {
    disconnect_pin $input_net $load
    connect_pin $output_net $load
  }
  est::estimate_parasitic_net $input_net
  est::estimate_parasitic_net $output_net
  return 0
}

set out [open $work/kept_$mode.tsv w]
puts $out "# Hold cells whose removal the $mode mode allows, in order"
set kept 0
set tried 0
foreach entry $order {
  set name [lindex $entry 0]
  if {[surplus $name] < $keep_hold} {
    continue
  }
  incr tried
  if {[try_removal $name]} {
    puts $out $name
    incr kept
  }
}
close $out
utl::info FLW 1054 "$kept of $tried hold cells tried can be taken out ($mode)."
report_worst_slack -max
report_worst_slack -min
