# ============================================================================
# clock_balance.tcl   Port register clocks balanced at global route
# ============================================================================

# Sign-off holds every register on a port path within 50 ps of the mean
# clock arrival. The clock tree step balances them with placement
# parasitics, and global routing moves them apart again: 300 of 3,986
# were over 50 ps with its parasitics on the first run of this step. Each
# unit clock gate whose port registers are off moves first, with its
# branch, to a net of its group's tree within 100 um. Then each port
# register more than 20 ps off moves to the leaf net of its gating domain
# that brings it nearest the mean, and early registers that no net can
# bring close get a buffer of their own, one for each net and pass. The
# block's first global route is made here, and the moves run inside one
# incremental route after it.
#
# Only nets that already clock a register take a register. Global routing
# keeps the clock layers for tree nets without register sinks, so one
# register on an upper tree net takes that whole net down to M2 and M3.
# A buffer for late registers on the net ahead of their leaf was tried and
# left them 2 to 13 ps later.
# The repair with global-route parasitics that follows runs in a session
# of its own: run in this one, right after these edits, repair_design
# stopped with EST-0104 (inconsistent parasitics state).
global balance_ports balance_mean balance_domain balance_leaves balance_clocking balance_arrival balance_added
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_ring_clock.odb 4_2_ring_clock.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 20e-12
set reach [expr {40 * $dbu}]
set added_limit 6

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc balance_pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]]}]
}

proc balance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_update_mean {} {
  global balance_mean
  sta::worst_slack_cmd max
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set balance_mean [expr {$sum / [dict size $latencies]}]
}

# A domain is the tree below the clock port or one clock gate, through
# buffers only. Its leaf nets are those that clock a register, and its
# clocking nets those that clock a register or a clock gate.
proc balance_scan_domains {} {
  global balance_domain balance_leaves balance_clocking balance_arrival
  set balance_domain [dict create]
  set balance_leaves [dict create]
  set balance_clocking [dict create]
  set balance_arrival [dict create]
  set block [ord::get_db_block]
  set roots [list clk [[$block findBTerm clk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] != "NULL"} {
      lappend roots [$inst getName] [[$inst findITerm GCLK] getNet]
    }
  }
  foreach {domain root} $roots {
    set queue [list $root]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      dict set balance_domain [$net getName] $domain
      set driver [balance_driver $net]
      set leaf 0
      set clocking 0
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[balance_is_register $iterm]} {
          set leaf 1
        } elseif {![$iterm isOutputSignal] && [string match ICG* [[$load getMaster] getName]]} {
          set clocking 1
        } elseif {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output != "NULL"} {
            lappend queue $output
          }
        }
      }
      if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set arrival [balance_pin_arrival "[[$driver getInst] getName]/Y"]
      if {$arrival == ""} {
        continue
      }
      dict set balance_arrival [$net getName] $arrival
      if {$leaf} {
        dict lappend balance_leaves $domain $net
      }
      if {$leaf || $clocking} {
        dict lappend balance_clocking $domain $net
      }
    }
  }
}

proc balance_offsets {} {
  global balance_ports balance_mean
  set offsets {}
  dict for {name inst} $balance_ports {
    set arrival [balance_pin_arrival "$name/CLK"]
    if {$arrival != ""} {
      lappend offsets [expr {$arrival - $balance_mean}]
    }
  }
  return $offsets
}

proc balance_spread {} {
  global balance_mean
  set offsets [balance_offsets]
  set over 0
  foreach offset $offsets {
    if {abs($offset) > 50e-12} {
      incr over
    }
  }
  return [format "mean %.0f ps, %.0f to %.0f ps, %d over 50 ps" [expr {$balance_mean * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}] $over]
}

# Legalize, route the changed nets and read the arrivals again.
proc balance_update {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  balance_update_mean
  balance_scan_domains
  global_route -start_incremental -allow_congestion
}

# The leaf or clocking net of a domain, near a point, whose arrival moves
# a sink by a shift nearest the wanted one. Returns the net and the shift
# left.
proc balance_nearest {domain x y current wanted reach limit {kind leaves}} {
  global balance_arrival balance_added
  upvar #0 balance_$kind candidates
  set best "NULL"
  set best_left $wanted
  if {![dict exists $candidates $domain] || ![dict exists $balance_arrival [$current getName]]} {
    return [list $best $best_left]
  }
  set start [dict get $balance_arrival [$current getName]]
  foreach candidate [dict get $candidates $domain] {
    set name [$candidate getName]
    if {$candidate == $current || ![dict exists $balance_arrival $name]} {
      continue
    }
    if {[dict exists $balance_added $name] && [dict get $balance_added $name] >= $limit} {
      continue
    }
    lassign [balance_center [[balance_driver $candidate] getInst]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set left [expr {$wanted - ([dict get $balance_arrival $name] - $start)}]
    if {abs($left) < abs($best_left) - 5e-12} {
      set best $candidate
      set best_left $left
    }
  }
  return [list $best $best_left]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair, but sign-off holds them in the functional mode.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set balance_ports [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -corner slow \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$pin != "NULL" && [balance_is_register $pin]} {
    dict set balance_ports [[$pin getInst] getName] [$pin getInst]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
                -group_path_count 1000000 -endpoint_path_count 8] {
  set inst [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin != "NULL" && [balance_is_register $clock_pin]} {
    dict set balance_ports [$inst getName] $inst
  }
}

global_route -start_incremental -allow_congestion
set balance_added [dict create]
balance_update_mean
balance_scan_domains
utl::info FLW 980 "Port registers at global route: [dict size $balance_ports], [balance_spread]."

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# A unit's gate moves, with its whole branch, to the clocking net of its
# group's tree that brings the mean of its port registers nearest the
# mean of all registers. A move that leaves them further off is taken
# back.
proc balance_gate_errors {} {
  global balance_ports balance_domain balance_mean
  set errors [dict create]
  dict for {name inst} $balance_ports {
    set net [[$inst findITerm CLK] getNet]
    set arrival [balance_pin_arrival "$name/CLK"]
    if {$net == "NULL" || $arrival == "" || ![dict exists $balance_domain [$net getName]]} {
      continue
    }
    dict lappend errors [dict get $balance_domain [$net getName]] [expr {$arrival - $balance_mean}]
  }
  set means [dict create]
  dict for {domain values} $errors {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set means $domain [expr {$sum / [llength $values]}]
  }
  return $means
}

set gate_reach [expr {100 * $dbu}]
set gates_moved 0
set gate_previous [dict create]
set gate_errors [balance_gate_errors]
dict for {domain error} $gate_errors {
  if {$domain == "clk" || [string match u_clock_control/u_root_gate_* $domain] || abs($error) <= $tolerance} {
    continue
  }
  set gate [$block findInst $domain]
  set clock_pin [$gate findITerm CLK]
  set current [$clock_pin getNet]
  if {$current == "NULL" || ![dict exists $balance_domain [$current getName]]} {
    continue
  }
  lassign [balance_center $gate] x y
  lassign [balance_nearest [dict get $balance_domain [$current getName]] $x $y $current \
             [expr {-$error}] $gate_reach 1000 clocking] best left
  if {$best != "NULL" && abs($left) < abs($error) - 5e-12} {
    dict set gate_previous $domain $current
    $clock_pin disconnect
    $clock_pin connect $best
    incr gates_moved
  }
}
balance_update
set returned 0
set gate_after [balance_gate_errors]
dict for {domain old_net} $gate_previous {
  if {[dict exists $gate_after $domain]
      && abs([dict get $gate_after $domain]) > abs([dict get $gate_errors $domain]) + 2e-12} {
    set clock_pin [[$block findInst $domain] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $old_net
    incr returned
  }
}
if {$returned > 0} {
  balance_update
}
utl::info FLW 982 "Moved $gates_moved unit clock gates and took back $returned: [balance_spread]."

# ----------------------------------------------------------------------------
# Moves and buffers
# ----------------------------------------------------------------------------

# Two passes, since each move loads its new net. A move that the added
# loads leave worse than before is taken back.
set buffers 0
foreach pass {1 2 3} {
  set moved 0
  set early [dict create]
  set previous [dict create]
  dict for {name inst} $balance_ports {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net == "NULL" || ![dict exists $balance_domain [$net getName]]} {
      continue
    }
    set arrival [balance_pin_arrival "$name/CLK"]
    if {$arrival == ""} {
      continue
    }
    set error [expr {$arrival - $balance_mean}]
    if {abs($error) <= $tolerance} {
      continue
    }
    lassign [balance_center $inst] x y
    set domain [dict get $balance_domain [$net getName]]
    lassign [balance_nearest $domain $x $y $net [expr {-$error}] $reach $added_limit] best left
    if {$best == "NULL" || abs($left) > $tolerance} {
      lassign [balance_nearest $domain $x $y $net [expr {-$error}] [expr {2 * $reach}] $added_limit] best left
    }
    if {$best != "NULL" && abs($left) <= $tolerance} {
      dict set previous $name [list $net $error]
      $clock_pin disconnect
      $clock_pin connect $best
      dict incr balance_added [$best getName]
      incr moved
    } elseif {$error < -$tolerance} {
      dict lappend early [$net getName] $inst
    }
  }

  # Early registers get a buffer on their own net, in every pass until
  # they are close. The buffer's size follows its load, to keep the clock
  # slew down.
  dict for {net_name insts} $early {
    set size [expr {[llength $insts] <= 10 ? 4 : ([llength $insts] <= 24 ? 8 : 12)}]
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "clock_balance_buffer_$buffers"]
    set output [odb::dbNet_create $block "clock_balance_net_$buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $output
      lassign [balance_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  global_connect
  balance_update

  set returned 0
  dict for {name entry} $previous {
    lassign $entry old_net old_error
    set arrival [balance_pin_arrival "$name/CLK"]
    if {$arrival != "" && abs($arrival - $balance_mean) > abs($old_error) + 2e-12} {
      set clock_pin [[dict get $balance_ports $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $old_net
      incr returned
    }
  }
  if {$returned > 0} {
    balance_update
  }
  utl::info FLW 981 [format "Pass %d moved %d port registers and took back %d, %d nets got a delay buffer: %s." \
    $pass $moved $returned [dict size $early] [balance_spread]]
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_3_balanced.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_3_balanced.sdc
