# ============================================================================
# post_cts.tcl   SRAM clock pins, constraints and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net of its own group's tree whose
# buffer is nearest to the pin, so the SRAM is clocked with the flops
# around it. Leaves are searched through tree buffers only, never through
# a functional clock gate.
set block [ord::get_db_block]

proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best $root
  set best_distance ""
  foreach leaf [leaf_nets $root] {
    set location [driver_location $leaf]
    if {$location == ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance == "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 942 "$inst_name/$pin joins [$best getName]."
}

# ----------------------------------------------------------------------------
# Rotation counter beside the root gates
# ----------------------------------------------------------------------------

# The tree builder balances the counter and its reset stages against the
# flops behind the root gates, which clocked them about 480 ps after the
# gates whose enables they drive. They talk to nothing else, so they move
# to the root gates' own clock net, beside the root gates, and the delay
# buffers left without a load are removed. Left in the east strip, 120 um
# from the gates, they saw 146 ps of clock slew. The first reset stage
# samples rst_n and stays on the tree, so that it is clocked with the other
# port registers.
proc remove_unloaded_buffers {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set root_gate [$block findInst u_clock_control/u_root_gate_1/u_icg]
set root_clock [[$root_gate findITerm CLK] getNet]
lassign [$root_gate getLocation] root_x root_y
set offset 2000
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_clock_control/* [$inst getName]] || ![$master isSequential]
      || [string match ICG* [$master getName]]
      || [string match *count_reset_n_stage1* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  if {$old_net == $root_clock} {
    continue
  }
  $clock_pin connect $root_clock
  remove_unloaded_buffers $old_net
  $inst setLocation [expr {$root_x + $offset}] $root_y
  $inst setPlacementStatus PLACED
  incr offset 2000
  utl::info FLW 943 "[$inst getName] moves to [$root_clock getName]."
}

# ----------------------------------------------------------------------------
# Port registers onto the mean clock arrival
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_clock.tcl

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

set ::scan_order clock
set ::scan_map_name l15_icache
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the flow constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# The platform bars every xp cell, the delay cells among them. Hold repair
# may use them, because one delay cell replaces several small buffers at
# the SRAM inputs.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Slew and load of the restitched scan nets
repair_design_helper

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Hold buffers keep 80 ps of setup slack here, because setup read 240 to
# 460 ps worse at global route than after the tree on the last two runs.
# Hold repair stops at a share of the instance count, 20% by default,
# which the first run reached with 12,968 buffers and hold still missed.
repair_timing -hold -setup_margin 80 -hold_margin 10 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
