# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location inside each group
# ============================================================================

# Chain i of shift group g is scan bit 8g + i. It runs through the flops of
# group g in the i-th horizontal slice of the block, west along the upper
# half of the slice and back east along the lower half, so both of its ports
# sit in band i of the east edge. Slices are cut by flop count, which keeps
# the chains of a group within one flop of each other.
#
# The chains are stitched twice. On the global placement they follow the
# flops' locations. After the clock tree they are stitched again with each
# chain visiting the flops of one clock leaf together, because neighbours
# on different leaves of a gated and an ungated branch differ by up to
# 120 ps of clock arrival, and the hold cells for that were more than half
# of all hold cells of the first routed run.
if {![info exists ::scan_order]} {
  set ::scan_order location
  set ::scan_map_name 3_place
}
set block [ord::get_db_block]
set chains_per_group 8
set group_count 4

# ----------------------------------------------------------------------------
# Shift group of each scan flop
# ----------------------------------------------------------------------------

# A clock net belongs to the group of the root gate that drives it, through
# functional clock gates and buffers. The ring domain's clock mux passes
# group 3's clock in both test modes.
set ::net_group [dict create]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_group {net} {
  global net_group
  set name [$net getName]
  if {[dict exists $net_group $name]} {
    return [dict get $net_group $name]
  }
  set driver [driver_iterm $net]
  if {$driver == "NULL"} {
    utl::error FLW 930 "Clock net $name has no driver inside the block."
  }
  set inst [$driver getInst]
  set inst_name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {u_root_gate_(\d)} $inst_name -> group]} {
  } elseif {[string match *u_ring_clock_mux* $inst_name]} {
    set group 3
  } elseif {[string match ICG* $master_name]} {
    set group [clock_group [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
    set group [clock_group [[$inst findITerm A] getNet]]
  } else {
    utl::error FLW 931 "Clock net $name is driven by $inst_name ($master_name)."
  }
  dict set net_group $name $group
  return $group
}

set group_flops [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  dict set group_flops $group {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend group_flops $group [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable when it is unloaded.
proc synchronizer_first_stage {inst} {
  return [string match *u_sync*stage1* [$inst getName]]
}

# Flops of one lane in the lane's direction. By clock, each leaf's flops
# stay together, and the leaves follow the lane by their mean x.
proc lane_order {flops direction} {
  if {$::scan_order == "location"} {
    return [lmap flop [lsort -integer $direction -index 1 $flops] {lindex $flop 0}]
  }
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $leaves {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend centres [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach centre [lsort -integer $direction -index 1 $centres] {
    foreach flop [lsort -integer $direction -index 1 [dict get $leaves [lindex $centre 0]]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

set chain_order [dict create]
dict for {group flops} $group_flops {
  set count [llength $flops]
  set flops [lsort -integer -index 2 $flops]
  for {set slice 0} {$slice < $chains_per_group} {incr slice} {
    set first [expr {$count * $slice / $chains_per_group}]
    set last  [expr {$count * ($slice + 1) / $chains_per_group - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lrange $members 0 [expr {$half - 1}]]
    set upper [lrange $members $half end]
    set order [concat [lane_order $upper -decreasing] [lane_order $lower -increasing]]

    if {[synchronizer_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    if {[synchronizer_first_stage [lindex $order end]]} {
      utl::error FLW 932 "Chain of group $group slice $slice still ends on a synchronizer."
    }
    dict set chain_order [expr {$group * $chains_per_group + $slice}] $order
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each flop's SI takes the QN net of the flop before it. ASAP7's scan flop
# has QN alone, so the pattern inverts at every stage.
proc output_net {inst chain position} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_${position}"]
    $iterm connect $net
  }
  return $net
}

# Placement has buffered the ports by now. A chain starts on the output of
# the scan_in port buffer, where there is one, and ends on the input of the
# scan_out port buffer.
proc port_buffer_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A net left without a load loses its driver when that is a tie cell (the
# RTL ties scan_out low) or a buffer or delay cell that repair put on an
# earlier chain, and so on up the buffers.
proc remove_unloaded_driver {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set input_net "NULL"
    if {$driver != "NULL"} {
      set master_name [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        set input_net [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master_name]} {
        return
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# A chain end that cannot reuse the port buffer gets a buffer of its own
# at the port, so that no scan_out port is driven by a flop.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The chains are stitched twice, so a name may be taken already.
proc unused_name {find name} {
  set block [ord::get_db_block]
  set candidate $name
  set index 1
  while {[$block $find $candidate] != "NULL"} {
    set candidate "${name}_$index"
    incr index
  }
  return $candidate
}

proc place_near_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Scan inputs of an earlier stitch
set old_nets [dict create]
dict for {chain order} $chain_order {
  foreach inst $order {
    set net [[$inst findITerm SI] getNet]
    if {$net != "NULL"} {
      dict set old_nets [$net getName] $net
      [$inst findITerm SI] disconnect
    }
  }
}

dict for {chain order} $chain_order {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL"
      || [$scan_out getNet] == "NULL"} {
    utl::error FLW 933 "No scan ports for chain $chain."
  }

  set net [port_buffer_output [$scan_in getNet]]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst $chain $position]
    incr position
  }

  # A port buffer is reused only while it drives the port alone. Repair can
  # hang functional loads of the old chain end on the port's net, and they
  # keep their driver. Reusing the buffer there once moved a data SRAM
  # address input to another register.
  set port_net [$scan_out getNet]
  set driver "NULL"
  set loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver != "NULL" && $loads == 0 && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input connect $net
  } else {
    set old_net $port_net
    $scan_out disconnect
    set buffer [odb::dbInst_create $block $port_buffer_master [unused_name findInst "scan_out${chain}_buffer"]]
    set buffer_net [odb::dbNet_create $block [unused_name findNet "scan_out${chain}_buffered"]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $scan_out connect $buffer_net
    place_near_port $buffer $scan_out
    # A net that keeps loads after losing the port must lose the port's
    # name too, or the written netlist joins it to the port again.
    if {[llength [$old_net getITerms]] > 1} {
      $old_net rename [unused_name findNet "scan_chain${chain}_former_end"]
    }
  }
  if {$old_net != "NULL" && $old_net != $net} {
    dict set old_nets [$old_net getName] $old_net
  }
}

dict for {name net} $old_nets {
  if {[$block findNet $name] != "NULL"} {
    remove_unloaded_driver $net
  }
}

# ----------------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------------

# One line per scan flop, from scan_in (position 0) to scan_out
set map_file "$::env(RESULTS_DIR)/$::scan_map_name.scan_chains.tsv"
set stream [open $map_file w]
puts $stream "# Scan chains of l15_icache, written by flow/scan_stitch.tcl"
puts $stream "# chain\tgroup\tposition\tinstance"
dict for {chain order} $chain_order {
  set group [expr {$chain / $chains_per_group}]
  set position 0
  foreach inst $order {
    puts $stream "$chain\t$group\t$position\t[$inst getName]"
    incr position
  }
}
close $stream

dict for {group flops} $group_flops {
  set lengths {}
  for {set slice 0} {$slice < $chains_per_group} {incr slice} {
    lappend lengths [llength [dict get $chain_order [expr {$group * $chains_per_group + $slice}]]]
  }
  utl::info FLW 935 "Group $group: [llength $flops] scan flops, chains of $lengths, by $::scan_order."
}
