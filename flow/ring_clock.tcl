# ============================================================================
# ring_clock.tcl   Test clock of the ring domain after the tree
# ============================================================================

# A session of its own, ahead of global routing, because the arrivals that
# pick the tap need placement parasitics, which the repair after global
# routing must not inherit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Delay chain ahead of the clock mux
# ----------------------------------------------------------------------------

# The tree builder balances the ring domain, as a branch of root gate 3,
# and put a chain of 23 delay buffers (about 540 ps) ahead of the clock
# mux. In capture mode the ring registers were then clocked 740 ps after
# the clk registers that feed them. The chain is removed, and the mux then
# takes its clock from the tap chosen below.
set mux_pin [[$block findInst u_clock_control/u_ring_clock_mux/u_mux] findITerm A1]
set removed 0
while 1 {
  set net [$mux_pin getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == "NULL" || [llength [$net getITerms]] != 2} {
    break
  }
  set buffer [$driver getInst]
  if {![string match *delaybuf_* [$buffer getName]]
      || ![string match BUF* [[$buffer getMaster] getName]]} {
    break
  }
  set input_net [[$buffer findITerm A] getNet]
  $mux_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $mux_pin connect $input_net
  incr removed
}
utl::info FLW 945 "Removed $removed delay buffers ahead of the ring clock mux."

# ----------------------------------------------------------------------------
# Test clock tap for the ring domain
# ----------------------------------------------------------------------------

# In capture and shift the ring registers take root gate 3's clock through
# the clock mux and the ring tree. Taken from a leaf of group 3's tree, that
# clock reached them about 200 ps after the group's own registers. The mux
# now takes it from the node of group 3's tree whose arrival, plus the delay
# from the mux to the ring registers, comes nearest the group's mean.
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max

# Arrival of a clock's rising edge at the slow corner, or nothing where the
# clock does not reach the pin
proc clk_arrival {pin_name {clock clk}} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [dict get $times $clock slow]
}

proc mean_arrival {pin_names {clock clk}} {
  set sum 0.0
  set count 0
  foreach pin_name $pin_names {
    set arrival [clk_arrival $pin_name $clock]
    if {$arrival != ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Walks a clock tree from a net through buffers and clock gates. Returns
# the nets that no clock gate drives and the registers' clock pins.
proc walk_tree {root} {
  set ungated_nets {}
  set registers {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {$net == "NULL"} {
      continue
    }
    if {!$gated} {
      lappend ungated_nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[[$inst getMaster] isSequential] && [$inst findITerm CLK] != "NULL"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return [list $ungated_nets $registers]
}

# Group 3's tree and its registers, also behind the gates of its units
set group_root [[[$block findInst u_clock_control/u_root_gate_3/u_icg] findITerm GCLK] getNet]
lassign [walk_tree $group_root] tree_nets group_registers
set group_mean [mean_arrival $group_registers]

# Delay from the mux input to the ring registers. The flow constraints stop
# clk at the mux, so it is read on ring_clk's side.
set mux_output [[[$block findInst u_clock_control/u_ring_clock_mux/u_mux] findITerm Y] getNet]
lassign [walk_tree $mux_output] ring_nets ring_registers
set mux_arrival ""
foreach pin {B1 B2} {
  if {$mux_arrival == ""} {
    set mux_arrival [clk_arrival u_clock_control/u_ring_clock_mux/u_mux/$pin ring_clk]
  }
}
set ring_delay [expr {[mean_arrival $ring_registers ring_clk] - $mux_arrival}]

# Tree node whose arrival comes nearest a target, among those that no
# unit's clock gate drives. Returns the net and the error.
proc nearest_node {nets target} {
  set best "NULL"
  set best_error ""
  foreach net $nets {
    set driver [driver_inst $net]
    if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set arrival [clk_arrival "[$driver getName]/Y"]
    if {$arrival == ""} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best_error == "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return [list $best $best_error]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set target [expr {$group_mean - $ring_delay}]
lassign [nearest_node $tree_nets $target] best best_error
$mux_pin disconnect
$mux_pin connect $best
utl::info FLW 946 [format "Ring test clock from %s: group 3 mean %.0f ps, mux to ring registers %.0f ps, off by %.0f ps." \
  [$best getName] [expr {$group_mean * 1e12}] [expr {$ring_delay * 1e12}] [expr {$best_error * 1e12}]]

# ----------------------------------------------------------------------------
# Repeater on a long tap
# ----------------------------------------------------------------------------

# The tap can lie far from the mux, which sits by the ring registers on
# the west edge. Unbuffered, 88 um of it reached 443 ps of slew at the mux
# on the second routed block, so a tap over 40 um long gets a repeater of
# the tree's own type halfway. The tap is then chosen again, with the
# repeater's delay taken off the target.
set tap_driver [driver_inst $best]
lassign [center $tap_driver] tap_x tap_y
lassign [center [$block findInst u_clock_control/u_ring_clock_mux/u_mux]] mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
set tap_length [expr {(abs($tap_x - $mux_x) + abs($tap_y - $mux_y)) / double($dbu)}]
if {$tap_length > 40.0} {
  set repeater [odb::dbInst_create $block [$tap_driver getMaster] ring_clock_tap_repeater]
  set repeater_net [odb::dbNet_create $block ring_clock_tap]
  $repeater_net setSigType CLOCK
  $mux_pin disconnect
  [$repeater findITerm A] connect $best
  [$repeater findITerm Y] connect $repeater_net
  $mux_pin connect $repeater_net
  $repeater setLocation [expr {($tap_x + $mux_x) / 2}] [expr {($tap_y + $mux_y) / 2}]
  $repeater setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set repeater_delay [expr {[clk_arrival ring_clock_tap_repeater/Y] - [clk_arrival "[$tap_driver getName]/Y"]}]

  lassign [nearest_node $tree_nets [expr {$target - $repeater_delay}]] best best_error
  [$repeater findITerm A] disconnect
  [$repeater findITerm A] connect $best
  lassign [center [driver_inst $best]] tap_x tap_y
  $repeater setLocation [expr {($tap_x + $mux_x) / 2}] [expr {($tap_y + $mux_y) / 2}]
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set repeater_error [expr {[clk_arrival ring_clock_tap_repeater/Y] - $target}]
  utl::info FLW 947 [format "Repeater %.0f ps on the ring clock tap from %s, %.0f um; its output is off by %.0f ps." \
    [expr {$repeater_delay * 1e12}] [$best getName] \
    [expr {(abs($tap_x - $mux_x) + abs($tap_y - $mux_y)) / double($dbu)}] [expr {$repeater_error * 1e12}]]
}

orfs_write_db $::env(RESULTS_DIR)/4_2_ring_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_ring_clock.sdc
