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

# An edit file applied to a routed database (REBALANCE_ROUTED = 1) keeps
# the wiring of every net that the edits leave alone. The filler cells go
# first, to make room for new cells.
set routed_input [expr {[info exists ::env(REBALANCE_ROUTED)] && $::env(REBALANCE_ROUTED) == 1}]
if {$routed_input} {
  remove_fillers
}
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
  source $::env(PROJECT_ROOT)/flow/eco_parasitics.tcl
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
set origins_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set origins_before [$inst getName] [$inst getOrigin]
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

# On a routed database, the wires of every net on a new, resized or moved
# cell, and of the nets that a removed buffer joined, are taken off, so
# that the detailed router routes them again along their new guides. Most
# are gone already: with global-route parasitics the resizer runs an
# incremental global route around each of its commands, and its end takes
# the wires off every net changed so far (a probe on the routed gcd block
# lost the wires of an earlier resize with an insert_buffer). So the count
# here covers only the nets changed after the last resizer command.
#
# The incremental global route also takes the wires off every net of a
# cell swapped while it runs. A threshold swap needs no new wiring, since
# the three flavours of a cell share one layout, so it is made after the
# global route ends. Routed again, a swapped driver's net of 40 loads lost
# the 10 ps that the decision had counted on its extracted wiring.
proc threshold_swap {old_master new_master} {
  set old_family [regsub {_ASAP7_75t_[A-Z]+$} $old_master ""]
  set new_family [regsub {_ASAP7_75t_[A-Z]+$} $new_master ""]
  set old_width [[[ord::get_db] findMaster $old_master] getWidth]
  set new_width [[[ord::get_db] findMaster $new_master] getWidth]
  return [expr {$old_family == $new_family && $old_width == $new_width}]
}

set joined_nets {}
proc unroute_changed_nets {} {
  global masters_before origins_before joined_nets
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [dict get $masters_before $name] == [[$inst getMaster] getName]
        && [dict get $origins_before $name] == [$inst getOrigin]} {
      continue
    }
    lappend changed $inst
  }

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $joined_nets {
    set net [$block findNet $name]
    if {$net != "NULL"} {
      dict set nets $name $net
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 993 "[llength $changed] cells changed on [dict size $nets] nets, $unrouted of which still had wires, now taken off."
}

set threshold_swaps {}
proc write_result {} {
  global routed_input threshold_swaps
  if {$routed_input} {
    unroute_changed_nets
  }
  global_route -end_incremental -allow_congestion
  foreach swap $threshold_swaps {
    replace_cell {*}$swap
  }
  if {$routed_input} {
    utl::info FLW 990 "[llength $threshold_swaps] threshold swaps made after the global route, keeping their wires."
  }
  if {$routed_input} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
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

# The parasitics estimator records every net that a netlist edit touches
# from its first estimate on, until a resizer command has run once, and
# the first resizer command after a direct edit (connect_pin,
# disconnect_pin) then stops with EST-0104 (inconsistent parasitics
# state): the release of commit 65c4c5a stopped so in its second ECO pass,
# where a clock pin move came before any buffer insertion. A resizer
# command that changes nothing, remove_buffers on a register (RSZ-0097,
# not a buffer), runs first, so that the steps below may come in any
# order. Nets edited directly afterwards are estimated by the steps that
# edit them.
set first_register [lindex [all_registers -edge_triggered] 0]
set cells_before [llength [get_cells *]]
remove_buffers $first_register
if {[llength [get_cells *]] != $cells_before} {
  utl::error FLW 992 "remove_buffers on [get_full_name $first_register] changed the netlist."
}

# On a routed database remove_buffers stops with GRT-0703, as it joins the
# global routes of the two nets, and the routes read from the guides do
# not reach the buffer's pins. The loads move to the input net instead,
# which the global route then routes again as a whole.
proc remove_routed_buffer {cell} {
  global joined_nets
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input_net [get_nets -of_objects $input]
  set output_net [get_nets -of_objects $output]
  if {[get_ports -quiet -of_objects $output_net] != ""} {
    utl::error FLW 983 "[get_full_name $cell] drives a port."
  }
  set loads [get_pins -of_objects $output_net -filter "direction == input"]
  foreach load $loads {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  disconnect_pin $input_net $input
  disconnect_pin $output_net $output
  delete_instance $cell
  delete_net $output_net
  lappend joined_nets [[sta::sta_to_db_net $input_net] getName]
}

# A register's clock pin moves to another leaf net of the same source.
proc move_clock_pin {pin net} {
  global joined_nets
  set pin [get_pins $pin]
  set net [get_nets $net]
  set old_net [get_nets -of_objects $pin]
  disconnect_pin $old_net $pin
  connect_pin $net $pin
  # In a decision session both nets get placement estimates in place of
  # their extracted parasitics, as the resizer's own edits get them.
  global routed_spef
  if {$routed_spef != ""} {
    est::estimate_parasitic_net $old_net
    est::estimate_parasitic_net $net
  }
  lappend joined_nets [[sta::sta_to_db_net $old_net] getName] [[sta::sta_to_db_net $net] getName]
}

# The edits of a routed pass, each followed by a timing update, which
# routes the nets that it changed.
if {$edits_file != ""} {
  set edits_in [open $edits_file]
  set count 0
  foreach edit [split [read $edits_in] "\n"] {
    if {$edit == "" || [string index $edit 0] == "#"} {
      continue
    }
    # A later edit of a cell replaces its pending threshold swap.
    set threshold_swaps [lsearch -all -inline -not -exact -index 0 $threshold_swaps [lindex $edit 1]]
    if {[lindex $edit 0] == "remove_buffers"} {
      # remove_buffers with an empty list would strip every buffer.
      set cell [get_cells -quiet [lindex $edit 1]]
      if {[llength $cell] != 1} {
        utl::error FLW 976 "No cell [lindex $edit 1] to remove."
      }
      if {$routed_input} {
        remove_routed_buffer $cell
      } else {
        remove_buffers $cell
      }
    } elseif {[lindex $edit 0] == "insert_buffer"} {
      {*}[lreplace $edit 6 6 [get_pins [lindex $edit 6]]]
    } elseif {$routed_input && [lindex $edit 0] == "replace_cell"
              && [threshold_swap [get_property [get_cells [lindex $edit 1]] ref_name] [lindex $edit 2]]} {
      lappend threshold_swaps [lrange $edit 1 2]
    } else {
      {*}$edit
    }
    # On a routed database a timing update after a removal stops on the
    # joined net with GRT-0703, since its route no longer reaches the
    # pins, so the nets are routed only at the end there.
    if {!$routed_input} {
      sta::worst_slack_cmd min
    }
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
# Long clock nets
# ----------------------------------------------------------------------------

# The next stronger master of a cell's family and threshold voltage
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

proc pin_location {pin} {
  set xy [[sta::sta_to_db_pin $pin] getAvgXY]
  return [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The loads split in two groups by location (two-means, seeded with the
# loads nearest to and farthest from the driver). Returns the pins of the
# group whose centre lies farther from the driver, and that centre, or
# every load where they do not split.
proc far_loads {driver_location loads} {
  set near_seed ""
  set far_seed ""
  foreach load $loads {
    set d [distance $driver_location [lindex $load 1]]
    if {$near_seed == "" || $d < [lindex $near_seed 0]} {
      set near_seed [list $d [lindex $load 1]]
    }
    if {$far_seed == "" || $d > [lindex $far_seed 0]} {
      set far_seed [list $d [lindex $load 1]]
    }
  }
  set near_centre [lindex $near_seed 1]
  set far_centre [lindex $far_seed 1]
  for {set round 0} {$round < 8} {incr round} {
    set near {}
    set far {}
    foreach load $loads {
      lassign $load pin location
      if {[distance $location $far_centre] < [distance $location $near_centre]} {
        lappend far $load
      } else {
        lappend near $load
      }
    }
    if {$far == {} || $near == {}} {
      break
    }
    set near_centre [centroid [lmap load $near {lindex $load 1}]]
    set far_centre [centroid [lmap load $far {lindex $load 1}]]
  }
  if {$far == {}} {
    return [list [lmap load $loads {lindex $load 0}] [centroid [lmap load $loads {lindex $load 1}]]]
  }
  if {[distance $driver_location $near_centre] > [distance $driver_location $far_centre]} {
    set far $near
    set far_centre $near_centre
  }
  return [list [lmap load $far {lindex $load 0}] $far_centre]
}

proc net_loads {net} {
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list $load [pin_location $load]]
  }
  return $loads
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew != "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc is_flop_clock {pin} {
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]
                && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]}]
}

# The block of the two-pass routed repair run had flop clock pins up to 131
# ps at TT (limit 60), where one leaf net reached registers 98 um from the
# buffer, and leaf buffer inputs up to 472 ps at SS behind a branch net of
# 6.4 kohm. Such a net gets a second buffer of the driver's master at the
# centre of its far group of sinks, which then hangs on it. Where that
# group lies within 40 um of the driver, the load rather than the wire sets
# the slew, and the driver moves up one drive strength instead. Flop clock
# pins count from 62 ps at SS: wire-bound slews read about 6% less at TT,
# whose limit is 60 ps (139 ps read 131 ps, and 66.4 ps read 62.1 ps at
# bank 3's arbiter grant payload leaf). Buffer inputs count from 290 ps
# (limit 320).
set clock_buffers 0
set clock_drivers 0
set clock_upsizes {}
proc split_clock_net {net driver} {
  global clock_buffers clock_drivers clock_upsizes edits
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match BUF* $master]} {
    set master BUFx12_ASAP7_75t_L
  }
  lassign [far_loads [pin_location $driver] [net_loads $net]] far centre
  if {[distance [pin_location $driver] $centre] < 40.0} {
    set cell [get_cells -of_objects $driver]
    set stronger [stronger_master [get_property $cell ref_name]]
    if {[get_property $cell is_buffer] && $stronger != ""} {
      # A cell swapped on the read parasitics stops the next timing update
      # with EST-0104 until repair_timing has run, so the sizing step
      # makes this swap.
      lappend clock_upsizes [list [get_full_name $cell] $stronger]
      incr clock_drivers
    }
    return
  }
  set names [lmap pin $far {get_full_name $pin}]
  set edit [list insert_buffer -buffer_cell $master -net [get_full_name $net] \
    -load_pins $names -location $centre -buffer_name eco_clock_$clock_buffers \
    -net_name eco_clock_net_$clock_buffers]
  {*}[lreplace $edit 6 6 $far]
  lappend edits $edit
  incr clock_buffers
}

if {$routed_spef != ""} {
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net == "NULL" || [$db_net getSigType] != "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] < 2} {
      continue
    }
    set over 0
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {$slew == "INF"} {
        continue
      }
      if {[is_flop_clock $load]} {
        set over [expr {$over || $slew > 62.0}]
      } elseif {[get_property [get_cells -of_objects $load] is_buffer]} {
        set over [expr {$over || $slew > 290.0}]
      }
    }
    if {$over} {
      split_clock_net $net $driver
    }
  }
  utl::info FLW 994 "$clock_buffers clock buffers added at far sinks, $clock_drivers drivers to upsize."
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------

# Sign-off holds the clock arrival at each register on a port path within
# 50 ps of the mean over the clock's registers. Arrivals here carry the
# late derate, so that bar reads about 53 ps. A register later than
# port_goal moves to a nearby leaf net of the same clock source nearer the
# mean, or else its clock gate does; one earlier than that gets a buffer
# in front of its clock pin.
set port_goal 48.0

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

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

if {$routed_spef != ""} {
  set arrivals {}
  set flop_clocks [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[is_flop_clock $pin]} {
      lappend arrivals [clock_arrival $pin]
      dict set flop_clocks [get_full_name $pin] 1
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers {}
  foreach register [port_registers] {
    if {[dict exists $flop_clocks $register/CLK]} {
      lappend registers $register
    }
  }

  proc report_port_clocks {registers mean} {
    set over 0
    set worst 0.0
    foreach register $registers {
      set pin [get_pins -quiet $register/CLK]
      if {[llength $pin] == 1} {
        set offset [expr {[clock_arrival $pin] - $mean}]
        if {abs($offset) > 50.0} {
          incr over
        }
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
    }
    utl::info FLW 996 "[llength $registers] port registers, $over over 50 ps from the mean, worst [format %+.1f $worst] ps."
  }
  report_port_clocks $registers $mean

  # Leaf nets by clock source, with the mean arrival of their registers,
  # and every buffered clock net by source, with its driver's arrival
  set leaves [dict create]
  set branches [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net == "NULL" || [$db_net getSigType] != "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![get_property [get_cells -of_objects $driver] is_buffer]} {
      continue
    }
    dict lappend branches [clock_source $net] [list [get_full_name $net] [clock_arrival $driver] [pin_location $driver]]
    set arrivals {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[is_flop_clock $load]} {
        lappend arrivals [clock_arrival $load]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict lappend leaves [clock_source $net] [list [get_full_name $net] $average [pin_location $driver] [llength $arrivals]]
  }

  set moved 0
  set delayed 0
  set leaf_buffers 0
  set gates_moved [dict create]
  foreach register $registers {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin] != 1} {
      continue
    }
    set offset [expr {[clock_arrival $pin] - $mean}]
    if {$offset > $port_goal} {
      set net [get_nets -of_objects $pin]
      set source [clock_source $net]
      # The leaf whose registers lie nearest the mean wins, counting 1 ps
      # for every 5 um of wire to it, if that brings the register at
      # least 10 ps nearer.
      set best ""
      if {[dict exists $leaves $source]} {
        foreach leaf [dict get $leaves $source] {
          lassign $leaf name average location count
          set reach [distance $location [pin_location $pin]]
          set score [expr {abs($average - $mean) + 0.2 * $reach}]
          if {$name != [get_full_name $net] && $reach < 120.0 && $score < $offset - 10.0
              && ($best == "" || $score < [lindex $best 1])} {
            set best [list $name $score]
          }
        }
      }
      if {$best != ""} {
        puts [format "  late  %+6.1f ps  %s  to %s" $offset [get_full_name $pin] [lindex $best 0]]
        move_clock_pin [get_full_name $pin] [lindex $best 0]
        lappend edits [list move_clock_pin [get_full_name $pin] [lindex $best 0]]
        incr moved
        continue
      }

      # Where every leaf of its gate is late, the gate itself moves to an
      # earlier net of its own source, once. Gates of more than eight
      # leaves, such as the root gates, stay, and the register gets a leaf
      # buffer of its own on an upper net of the same source instead. That
      # buffer (BUFx4) is counted at 20 ps, and its wire at 1 ps for every
      # 5 um.
      set gate [get_cells -quiet -of_objects [get_pins -quiet $source]]
      if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]
          || ([dict exists $leaves $source] && [llength [dict get $leaves $source]] > 8)
          || [dict exists $gates_moved [get_full_name $gate]]} {
        if {[dict exists $branches $source]} {
          foreach branch [dict get $branches $source] {
            lassign $branch name arrival location
            set reach [distance $location [pin_location $pin]]
            set after [expr {$arrival + 20.0 + 0.2 * $reach - $mean}]
            if {$name != [get_full_name $net] && $reach < 120.0 && abs($after) < $offset - 10.0
                && abs($after) < $port_goal && ($best == "" || abs($after) < [lindex $best 1])} {
              set best [list $name [expr {abs($after)}]]
            }
          }
        }
        if {$best == ""} {
          puts [format "  late  %+6.1f ps  %s  left" $offset [get_full_name $pin]]
          continue
        }
        puts [format "  late  %+6.1f ps  %s  leaf buffer on %s" $offset [get_full_name $pin] [lindex $best 0]]
        move_clock_pin [get_full_name $pin] [lindex $best 0]
        lappend edits [list move_clock_pin [get_full_name $pin] [lindex $best 0]]
        set edit [list insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [lindex $best 0] \
          -load_pins [get_full_name $pin] -location [pin_location $pin] \
          -buffer_name eco_port_leaf_$leaf_buffers -net_name eco_port_leaf_net_$leaf_buffers]
        {*}[lreplace $edit 6 6 $pin]
        lappend edits $edit
        incr leaf_buffers
        continue
      }
      dict set gates_moved [get_full_name $gate] 1
      set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      set gate_net [get_nets -of_objects $gate_clock]
      set upper [clock_source $gate_net]
      set here [clock_arrival $gate_clock]
      if {[dict exists $branches $upper]} {
        foreach branch [dict get $branches $upper] {
          lassign $branch name arrival location
          set reach [distance $location [pin_location $gate_clock]]
          set after [expr {$offset - ($here - $arrival - 0.2 * $reach)}]
          if {$name != [get_full_name $gate_net] && $reach < 120.0 && abs($after) < $offset - 10.0
              && ($best == "" || abs($after) < [lindex $best 1])} {
            set best [list $name [expr {abs($after)}]]
          }
        }
      }
      puts [format "  late  %+6.1f ps  %s  gate %s to %s" $offset [get_full_name $pin] \
        [get_full_name $gate] [lindex $best 0]]
      if {$best != ""} {
        move_clock_pin [get_full_name $gate_clock] [lindex $best 0]
        lappend edits [list move_clock_pin [get_full_name $gate_clock] [lindex $best 0]]
        incr moved
      }
    } elseif {$offset < -$port_goal} {
      puts [format "  early %+6.1f ps  %s" $offset [get_full_name $pin]]
      for {set count 0} {$count < 3 && [clock_arrival $pin] - $mean < -$port_goal} {incr count} {
        set net [get_full_name [get_nets -of_objects $pin]]
        set edit [list insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net \
          -load_pins [get_full_name $pin] -location [pin_location $pin] \
          -buffer_name eco_port_clock_$delayed -net_name eco_port_clock_net_$delayed]
        {*}[lreplace $edit 6 6 $pin]
        lappend edits $edit
        incr delayed
      }
    }
  }
  utl::info FLW 984 "Port register clocks: mean [format %.1f $mean] ps, $moved moved to earlier leaf nets, $leaf_buffers leaf buffers of their own, $delayed buffers ahead of early ones."
  report_port_clocks $registers $mean
  report_worst_slack -max
  report_worst_slack -min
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
  eco_sizing 3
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
  foreach upsize $clock_upsizes {
    replace_cell {*}$upsize
    lappend edits [list replace_cell {*}$upsize]
  }
  report_worst_slack -max
  report_tns
  puts "Worst setup endpoints after sizing"
  worst_setup_endpoints 30
}

# ----------------------------------------------------------------------------
# Later clock at failing endpoints
# ----------------------------------------------------------------------------

# After sizing, the ECO run's worst path still missed by 20.8 ps, from
# request queue 7 across the block to bank 0's arbiter, and the enables of
# queue and miss entry gates by up to 11.6 ps, while the registers behind
# them launch paths with over 160 ps to spare. Such a register, or such a
# gate, gets up to three buffers ahead of its clock pin, if every register
# that they delay keeps skew_keep of setup on the paths it launches. A data
# pin of the gate or of those registers that would fall under hold_keep
# must have a pin on its hold path that can take a delay cell, which the
# last step then adds. A BUFx2 at a flop or gate clock pin moved it 17 ps
# later at SS with the early derate (the setup gain), 19.5 ps with the
# late one (the loss on launched paths), and 11 ps at FF (the hold loss).
# Port registers, and gates with port registers below them, are left to
# the port clock step.
set skew_keep   20.0
set skew_master BUFx2_ASAP7_75t_L
set skew_gain   17.0
set skew_loss   19.5
set skew_hold   11.0
set skew_buffers 0

# Register cells below a gate's output, through buffers and nested gates
proc gate_registers {gate} {
  set registers {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [string match ICG* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend registers $cell
      }
    }
  }
  return $registers
}

# Least slack at the registers' output pins (setup of the paths that they
# launch) or data input pins (hold)
proc least_slack {registers direction property} {
  set worst 1e9
  foreach cell $registers {
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin $property]
      if {$slack != "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Data pins of the cells that would fall under hold_keep after a clock
# delay of loss, and those of them with no pin for a delay cell
proc hold_after_delay {cells loss} {
  global hold_keep
  set short 0
  set stuck 0
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack == "INF" || $slack - $loss >= $hold_keep} {
        continue
      }
      incr short
      if {[short_branch_pin $pin] == ""} {
        incr stuck
      }
    }
  }
  return [list $short $stuck]
}

if {$routed_spef != ""} {
  set port_cells [dict create]
  foreach register $registers {
    dict set port_cells $register 1
  }
  set ends {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack != "INF" && $slack < 0} {
      lappend ends [list [get_full_name $pin] $slack]
    }
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set slack [get_property $pin slack_max]
    if {$slack != "INF" && $slack < 0} {
      lappend ends [list [get_full_name $pin] $slack]
    }
  }

  set done [dict create]
  foreach entry [lrange [lsort -real -index 1 $ends] 0 29] {
    set pin [get_pins [lindex $entry 0]]
    set slack [get_property $pin slack_max]
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$slack >= 0 || [llength $clock_pin] != 1 || [dict exists $done [get_full_name $cell]]} {
      continue
    }
    dict set done [get_full_name $cell] 1
    if {[string match ICG* [get_property $cell ref_name]]} {
      set delayed [gate_registers $cell]
    } else {
      set delayed [list $cell]
    }
    set blocked 0
    foreach register $delayed {
      if {[dict exists $port_cells [get_full_name $register]]
          || [[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts [format "  %+6.1f ps  %s  left, port register or macro below" $slack [get_full_name $pin]]
      continue
    }

    # The buffers go in only where the prediction allows all of them.
    set count [expr {int(ceil((2.0 - $slack) / $skew_gain))}]
    set launch [least_slack $delayed output slack_max]
    set held [lsort -unique [concat $delayed [list $cell]]]
    set hold [least_slack $held input slack_min]
    lassign [hold_after_delay $held [expr {$count * $skew_hold}]] short stuck
    if {$count > 3 || $launch - $count * $skew_loss < $skew_keep || $stuck > 0} {
      puts [format "  %+6.1f ps  %s  left, %d buffers wanted, launch %.1f ps, hold %.1f ps, %d of %d pins under hold_keep with no place for a delay cell" \
        $slack [get_full_name $pin] $count $launch $hold $stuck $short]
      continue
    }

    # With one load pin insert_buffer ignores -net and splits the pin's
    # own net, so each further buffer goes between the last one and the
    # clock pin, and the edit file replays the chain by the pin's name.
    for {set index 0} {$index < $count} {incr index} {
      set net [get_full_name [get_nets -of_objects $clock_pin]]
      set edit [list insert_buffer -buffer_cell $skew_master -net $net \
        -load_pins [get_full_name $clock_pin] -location [pin_location $clock_pin] \
        -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers]
      {*}[lreplace $edit 6 6 $clock_pin]
      lappend edits $edit
      incr skew_buffers
    }
    puts [format "  %+6.1f ps  %s  %d buffers, now %+6.1f ps, launch %.1f ps, hold %.1f ps, %d pins for delay cells" \
      $slack [get_full_name $pin] $count [get_property $pin slack_max] \
      [least_slack $delayed output slack_max] [least_slack $held input slack_min] $short]
  }
  utl::info FLW 991 "$skew_buffers buffers ahead of the clock pins of failing registers and gates."
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ----------------------------------------------------------------------------
# Slew with the routed parasitics
# ----------------------------------------------------------------------------

# The routed block of the clock balance run had 72 signal pins up to 335
# ps against the 320 ps limit at SS, in the return crossbar and bank 3's
# miss unit. The driver of each signal net with a load over slew_goal
# moves up one drive strength in its family and threshold voltage, which
# the edit file carries as a cell replacement.
if {$routed_spef != ""} {
  set slew_goal 290.0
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
    utl::info FLW 1082 [format "Slew %.1f ps on %s: %s from %s to %s." $worst \
                          [get_full_name [get_nets -of_objects $driver]] [$inst getName] \
                          [[$inst getMaster] getName] $master]
    replace_cell [$inst getName] $master
    lappend edits [list replace_cell [$inst getName] $master]
    incr upsized
  }
  utl::info FLW 979 "$upsized drivers of nets over $slew_goal ps of slew upsized."
  restore_extracted "the drive step"
  report_worst_slack -max
  report_tns
}

# ----------------------------------------------------------------------------
# Repeaters on long signal nets
# ----------------------------------------------------------------------------

# After the drive step, the AXI read data nets of the two-pass routed
# repair run still read 508 ps at banks 2 and 3, 170 um from one BUFx6f.
# The far group of loads of a net that stays over slew_goal gets a
# repeater, halfway along when the group lies over 100 um off, else at
# its centre. A near group takes one only when it has eight loads or more
# (a BUFx10 with 44 loads in the crossbar read 326 ps at FF). A driver
# that the drive step cannot make stronger and that is weaker than the
# repeater (a register, clock gate, hold buffer, macro, or the strongest
# cell of a family below x6) gets its repeater beside it, for all its
# loads, however near they lie, because its own drive is what is short:
# in the release of 765f0af such drivers (SDFHx1, HB4) still drove 61 to
# 92 um after the last pass put repeaters halfway along, and read up to
# 345 ps at sign-off.
if {$routed_spef != ""} {
  set repeaters 0
  foreach driver [get_pins -hierarchical -filter "direction == output"] {
    set db_pin [sta::sta_to_db_pin $driver]
    if {$db_pin == "NULL" || [$db_pin getNet] == "NULL" || [[$db_pin getNet] getSigType] != "SIGNAL"} {
      continue
    }
    set net [get_nets -of_objects $driver]
    if {[worst_load_slew $net] <= $slew_goal} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    set start [pin_location $driver]
    lassign [far_loads $start $loads] far centre
    set reach [distance $start $centre]
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    set strength [drive_strength $driver_master]
    set fixed_drive [expr {[regexp {^(HB|SDF|DFF|ICG)} $driver_master] || [[[$db_pin getInst] getMaster] isBlock]
                           || ([stronger_master $driver_master] == "" && ($strength == "" || $strength < 6.0))}]
    set worst [worst_load_slew $net]
    if {!$fixed_drive && $reach < 40.0 && [llength $far] < 8} {
      utl::info FLW 1080 [format "Slew %.1f ps left on %s (%s, %d loads, far group %.1f um off)." \
                            $worst [get_full_name $net] $driver_master [llength $loads] $reach]
      continue
    }
    if {$fixed_drive} {
      set far [lmap load $loads {lindex $load 0}]
      set centre $start
    } elseif {$reach > 100.0} {
      set centre [centroid [list $start $centre]]
    }
    set names [lmap pin $far {get_full_name $pin}]
    set edit [list insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_full_name $net] \
      -load_pins $names -location $centre -buffer_name eco_repeater_$repeaters \
      -net_name eco_repeater_net_$repeaters]
    {*}[lreplace $edit 6 6 $far]
    lappend edits $edit
    utl::info FLW 1081 [format "Slew %.1f ps on %s (%s, %d loads): repeater for %d loads %s." \
                          $worst [get_full_name $net] $driver_master [llength $loads] [llength $far] \
                          [expr {$fixed_drive ? "beside the driver" : [format "at %.1f, %.1f um" {*}$centre]}]]
    incr repeaters
  }
  utl::info FLW 995 "$repeaters repeaters on long signal nets."
  restore_extracted "the repeater step"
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

# all_registers leaves out the clock gates, whose enables lose hold to a
# later clock too.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data_pins [list $pin $hold_goal]
    }
  }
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
  restore_extracted "the hold step"
  puts "Predicted after the edits"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  set edits_out [open $::env(RESULTS_DIR)/$::env(REBALANCE_OUT) w]
  puts $edits_out "# Generated by flow/hold_rebalance.tcl from the parasitics of a detailed route"
  foreach edit $edits {
    puts $edits_out $edit
  }
  close $edits_out
  utl::info FLW 975 "[llength $edits] edits written."
  exit
}

legalize_new_cells
write_result
