# ============================================================================
# clock_leaves.tcl   Registers off tree trunks and distant leaves
# ============================================================================

# Global routing keeps the clock layers only for tree nets that clock no
# register. The port clock step after the tree moves some port registers
# onto upper tree nets, which are then routed on M2 and M3 with all the
# leaf buffers that they drive. A few registers sit 70 to 100 um from
# their leaf buffer, and the SRAM clock pins stretch the leaf nets that
# they joined after the tree. On the globally routed block these gave 50
# register clock pins over 80 ps of slew at SS. Here the registers of each
# upper tree net and each SRAM clock pin get a leaf buffer of their own,
# and a distant register with a slow clock moves to the nearest leaf net
# of its gating domain whose arrival is within 20 ps of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {30 * $dbu}]
set slow_clock 80
set tolerance 20e-12

proc leaves_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The rotation counter and its reset stages stay where the clock tree step
# put them, beside the root gates.
proc leaves_is_register {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {[[$iterm getMTerm] getName] == "CLK" && [$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]] && ![string match u_clock_control/* [$inst getName]]}]
}

# Tree buffers only. The tree's dummy loads drive nothing, and the delay
# buffers of the port clock and clock balance steps hang on leaf nets and
# leave them leaves.
proc leaves_is_buffer_load {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
      || [string match port_clock_delay_* $name] || [string match clock_balance_buffer_* $name]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output != "NULL" && [llength [$output getITerms]] > 1}]
}

proc leaves_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaves_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

proc leaves_slow_pins {limit} {
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew != "INF" && $slew > $limit} {
      incr count
    }
  }
  return $count
}

sta::worst_slack_cmd max
utl::info FLW 985 "Register clock pins over $slow_clock ps of slew at SS: [leaves_slow_pins $slow_clock]."
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Upper tree nets
# ----------------------------------------------------------------------------

set buffers 0
set registers 0
foreach net [$block getNets] {
  set sinks {}
  set feeds_buffers 0
  foreach iterm [$net getITerms] {
    if {[leaves_is_register $iterm]} {
      lappend sinks $iterm
    } elseif {[leaves_is_buffer_load $iterm]} {
      set feeds_buffers 1
    }
  }
  if {!$feeds_buffers || [llength $sinks] == 0} {
    continue
  }
  set size [expr {[llength $sinks] <= 10 ? 4 : 8}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L] "clock_leaf_buffer_$buffers"]
  set output [odb::dbNet_create $block "clock_leaf_net_$buffers"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
    lassign [leaves_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr buffers
}
utl::info FLW 986 "$registers registers on upper tree nets moved onto $buffers leaf buffers of their own."

# ----------------------------------------------------------------------------
# Distant registers
# ----------------------------------------------------------------------------

# Leaf nets by the clock gate or port at the head of their branch
proc leaves_domain {net} {
  set guard 0
  while {$net != "NULL" && [incr guard] < 100} {
    set driver [leaves_driver $net]
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaf_nets [dict create]
foreach net [$block getNets] {
  set driver [leaves_driver $net]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf 0
  set feeds_buffers 0
  foreach iterm [$net getITerms] {
    if {[leaves_is_register $iterm]} {
      set leaf 1
    } elseif {[leaves_is_buffer_load $iterm]} {
      set feeds_buffers 1
    }
  }
  if {$leaf && !$feeds_buffers} {
    dict lappend leaf_nets [leaves_domain $net] $net
  }
}

set moved 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew == "INF" || $slew <= $slow_clock} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL" || ![leaves_is_register $iterm]} {
    continue
  }
  set net [$iterm getNet]
  set driver [leaves_driver $net]
  if {$driver == "NULL"} {
    continue
  }
  lassign [leaves_center [$iterm getInst]] x y
  lassign [leaves_center [$driver getInst]] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set domain [leaves_domain $net]
  if {$distance <= $far || ![dict exists $leaf_nets $domain]} {
    continue
  }
  set start [leaves_arrival "[[$driver getInst] getName]/Y"]
  if {$start == ""} {
    continue
  }
  set best "NULL"
  set best_distance $distance
  foreach candidate [dict get $leaf_nets $domain] {
    set candidate_driver [[leaves_driver $candidate] getInst]
    lassign [leaves_center $candidate_driver] cx cy
    set candidate_distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$candidate == $net || $candidate_distance >= $best_distance} {
      continue
    }
    set arrival [leaves_arrival "[$candidate_driver getName]/Y"]
    if {$arrival == "" || abs($arrival - $start) > $tolerance} {
      continue
    }
    set best $candidate
    set best_distance $candidate_distance
  }
  if {$best != "NULL" && $best_distance <= $far} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
utl::info FLW 987 "$moved distant registers moved to a nearer leaf net."

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin joined the leaf net nearest to it after the tree,
# which stretched that net to the macro's pin edge. Its registers then saw
# up to 97 ps of clock slew at SS, and on the hold rebalance run a tag SRAM
# took its clock through 106 ps of wire. Each pin gets a leaf buffer of its
# own, just outside the macro beside the pin, on the net ahead of its leaf
# buffer, so that it is clocked one buffer deep like the registers.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set driver [leaves_driver $net]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clocks_registers 0
    foreach other [$net getITerms] {
      if {[leaves_is_register $other]} {
        set clocks_registers 1
        break
      }
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {!$clocks_registers || $parent == "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clock_sram_buffer_$sram_buffers"]
    set output [odb::dbNet_create $block "clock_sram_net_$sram_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr sram_buffers
  }
}
utl::info FLW 988 "$sram_buffers SRAM clock pins got a leaf buffer of their own."

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
utl::info FLW 985 "Register clock pins over $slow_clock ps of slew at SS: [leaves_slow_pins $slow_clock]."
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_clock.sdc
