# ============================================================================
# port_clock.tcl   Port registers moved onto the mean clock arrival
# ============================================================================

# Sign-off holds every register on a port path within 50 ps of the mean
# clock arrival of all registers. The tree builder balances each gated
# branch on its own, and the second routed block had port registers from
# 80 ps early to 140 ps late, by unit branch. Each port register that is
# more than 15 ps off the mean at the slow corner moves to the net of its
# own gating domain, within reach, whose arrival brings it nearest the
# mean. An early register that no net of its domain can bring close gets
# a buffer of its own on its net. Needs the constraints with the built
# tree and placement parasitics.
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global added_limit added port_registers mean net_domain domain_nets net_arrival
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 15e-12
set reach [expr {40 * $dbu}]
set gate_reach [expr {100 * $dbu}]
set added_limit 6

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_arrival {net} {
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return ""
  }
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

sta::worst_slack_cmd max
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set sum 0.0
dict for {pin corners} $latencies {
  set sum [expr {$sum + [dict get $corners slow]}]
}
set mean [expr {$sum / [dict size $latencies]}]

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
set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -corner slow \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set port_registers [$inst getName] $inst
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
                -group_path_count 1000000 -endpoint_path_count 8] {
  set inst [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set port_registers [$inst getName] $inst
  }
}

# ----------------------------------------------------------------------------
# Gating domains
# ----------------------------------------------------------------------------

# A domain is the tree below the clock port or one clock gate, through
# buffers only. Its nets carry the same clock, so a sink may move between
# them freely.
proc scan_domains {} {
  global net_domain domain_nets net_arrival
  set net_domain [dict create]
  set domain_nets [dict create]
  set net_arrival [dict create]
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
      dict set net_domain [$net getName] $domain
      dict lappend domain_nets $domain $net
      set arrival [driver_arrival $net]
      if {$arrival != ""} {
        dict set net_arrival [$net getName] $arrival
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output != "NULL"} {
            lappend queue $output
          }
        }
      }
    }
  }
}

# The buffered net of a domain, near a point, whose arrival moves a sink
# by a shift nearest the wanted one. Returns the net and the shift left.
proc nearest_net {domain x y current wanted reach} {
  global domain_nets net_arrival added added_limit
  set best "NULL"
  set best_left $wanted
  set start [dict get $net_arrival [$current getName]]
  foreach candidate [dict get $domain_nets $domain] {
    set name [$candidate getName]
    if {$candidate == $current || ![dict exists $net_arrival $name]} {
      continue
    }
    if {[dict exists $added $name] && [dict get $added $name] >= $added_limit} {
      continue
    }
    set driver [driver_of $candidate]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [inst_center [$driver getInst]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set left [expr {$wanted - ([dict get $net_arrival $name] - $start)}]
    if {abs($left) < abs($best_left) - 5e-12} {
      set best $candidate
      set best_left $left
    }
  }
  return [list $best $best_left]
}

proc move_pin {iterm net} {
  global added
  $iterm disconnect
  $iterm connect $net
  dict incr added [$net getName]
}

proc port_offsets {} {
  global port_registers mean
  set offsets {}
  dict for {name inst} $port_registers {
    set arrival [pin_arrival "$name/CLK"]
    if {$arrival != ""} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  return $offsets
}

proc spread {offsets} {
  set over 0
  foreach offset $offsets {
    if {abs($offset) > 50e-12} {
      incr over
    }
  }
  return [format "%.0f to %.0f ps, %d over 50 ps" [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}] $over]
}

proc update_arrivals {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  scan_domains
}

set added [dict create]
scan_domains
utl::info FLW 950 [format "Port registers: %d, mean clock arrival %.0f ps, %s." \
  [dict size $port_registers] [expr {$mean * 1e12}] [spread [port_offsets]]]

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# A unit's gate moves, with its whole branch, to the net of its group's
# tree that brings the branch's mean arrival nearest the mean of all
# registers. It drives one buffer, so it may reach further.
set gates_moved 0
dict for {domain nets} $domain_nets {
  if {$domain == "clk" || [string match u_clock_control/u_root_gate_* $domain]} {
    continue
  }
  set sum 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]
          || [string match ICG* [$master getName]]} {
        continue
      }
      set arrival [pin_arrival "[[$iterm getInst] getName]/CLK"]
      if {$arrival != ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set error [expr {$sum / $count - $mean}]
  set gate [$block findInst $domain]
  set clock_pin [$gate findITerm CLK]
  set current [$clock_pin getNet]
  if {abs($error) <= $tolerance || ![dict exists $net_domain [$current getName]]
      || ![dict exists $net_arrival [$current getName]]} {
    continue
  }
  lassign [inst_center $gate] x y
  lassign [nearest_net [dict get $net_domain [$current getName]] $x $y $current [expr {-$error}] $gate_reach] best left
  if {$best != "NULL"} {
    move_pin $clock_pin $best
    incr gates_moved
  }
}
update_arrivals
utl::info FLW 951 "Moved $gates_moved unit clock gates: [spread [port_offsets]]."

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Two passes, since each move loads its new net. An early register that
# no net within reach can bring close gets, with the others of its net, a
# buffer of its own in the first pass. A move that the added loads leave
# worse than before is taken back, as once a register 97 ps late ended at
# 113 ps.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffers 0
foreach pass {1 2} {
  set moved 0
  set delayed [dict create]
  set previous [dict create]
  dict for {name inst} $port_registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net == "NULL" || ![dict exists $net_domain [$net getName]]
        || ![dict exists $net_arrival [$net getName]]} {
      continue
    }
    set arrival [pin_arrival "$name/CLK"]
    if {$arrival == ""} {
      continue
    }
    set error [expr {$arrival - $mean}]
    if {abs($error) <= $tolerance} {
      continue
    }
    lassign [inst_center $inst] x y
    lassign [nearest_net [dict get $net_domain [$net getName]] $x $y $net [expr {-$error}] $reach] best left
    if {$best != "NULL"} {
      dict set previous $name [list $net $error]
      move_pin $clock_pin $best
      incr moved
    } elseif {$pass == 1 && $error < -2 * $tolerance} {
      dict lappend delayed [$net getName] $inst
    }
  }

  dict for {net_name insts} $delayed {
    set buffer [odb::dbInst_create $block $buffer_master "port_clock_delay_$buffers"]
    set output [odb::dbNet_create $block "port_clock_delayed_$buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $output
      lassign [inst_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  global_connect
  update_arrivals

  set returned 0
  dict for {name entry} $previous {
    lassign $entry old_net old_error
    set arrival [pin_arrival "$name/CLK"]
    if {$arrival != "" && abs($arrival - $mean) > abs($old_error) + 2e-12} {
      move_pin [[dict get $port_registers $name] findITerm CLK] $old_net
      incr returned
    }
  }
  if {$returned > 0} {
    update_arrivals
  }
  utl::info FLW 952 "Pass $pass moved $moved port registers and took back $returned, [dict size $delayed] nets got a delay buffer: [spread [port_offsets]]."
}
