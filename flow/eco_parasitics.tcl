# ============================================================================
# eco_parasitics.tcl   Extracted networks kept through the ECO decision
# ============================================================================

# The resizer leaves a placement estimate on every net of a cell that it
# resizes, and on long nets the estimate reads short: the release of
# 765f0af predicted -14.98 ps for its second ECO pass, which routed at
# -31.29 ps. So in the decision session, after each resizing step, every
# net whose pins are still those of its extracted network reads that
# network back.

# Signal and clock nets with their pins
proc write_net_pins {path} {
  set out [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts $out "[$net getName]\t[join $pins { }]"
  }
  close $out
}

# Reads back the extracted network of every net whose pins are unchanged.
# OpenSTA's read_spef drops every network that it holds first, so the nets
# left out (split, joined, new) get their placement estimates again.
proc restore_extracted {step} {
  global routed_spef
  set work $::env(OBJECTS_DIR)/eco_parasitics
  # Sessions that run side by side each name a folder of their own.
  if {[info exists ::eco_parasitics_dir]} {
    set work $::eco_parasitics_dir
  }
  file mkdir $work
  write_net_pins $work/net_pins.txt
  if {[catch {exec python3 $::env(PROJECT_ROOT)/flow/spef_subset.py $routed_spef \
                $work/net_pins.txt $work/kept.spef $work/others.txt} result]} {
    utl::error FLW 1000 "spef_subset.py failed after $step: $result"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $work/kept.spef
  }
  set in [open $work/others.txt]
  set others [split [string trim [read $in]] "\n"]
  close $in
  set estimated 0
  foreach name $others {
    if {$name == ""} {
      continue
    }
    set net [sta::find_net $name]
    if {$net == "NULL" || $net == ""} {
      utl::error FLW 1001 "No net $name to estimate after $step."
    }
    est::estimate_parasitic_net $net
    incr estimated
  }
  utl::info FLW 1002 "After $step: [lindex $result 1] nets got their extracted networks back, $estimated estimated."
  return [worst_setup_ps]
}

proc worst_setup_ps {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Masters of every instance, by name
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# repair_timing sets the parasitics source to detailed routing when every
# net of the block has wires (design_is_routed), and then has the global
# router mark the nets of each resized cell. This session holds no global
# route (its guides are cleared above), so OpenROAD 26Q2 stops at the first
# resize with a segmentation fault in grt::GlobalRouter::addDirtyNet. The
# release of 2369a08 stopped so in its second pass, whose routed block had
# no unrouted net; in its first pass the new clock buffers' nets had no
# wires yet, so the source stayed with placement and the sizing ran. The
# sizing keeps the placement estimates in every pass, since each round reads
# the extracted networks back: design_is_routed reads 0 while it runs.
proc sizing_repair_timing {args} {
  set routed [design_is_routed]
  rename ::design_is_routed ::eco_tool_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  catch {repair_timing {*}$args} result options
  rename ::design_is_routed {}
  rename ::eco_tool_design_is_routed ::design_is_routed
  utl::info FLW 1006 "repair_timing ran with placement estimates on the resized nets (design_is_routed read $routed)."
  return -options $options $result
}

# Sizing and threshold swaps with the routed parasitics, in rounds: each
# round starts from the extracted networks of the nets that the one before
# resized, and the rounds stop when one gains less than a picosecond. The
# resizer judges its moves with the estimates, so a round can lose: on the
# routed block of the first pass of the release of 765f0af the third round
# read -20.46 ps after -17.90 ps. The masters of the best round are put
# back then.
proc eco_sizing {rounds} {
  set before [worst_setup_ps]
  set best $before
  set best_masters [instance_masters]
  for {set round 1} {$round <= $rounds} {incr round} {
    sizing_repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
    set estimated [worst_setup_ps]
    set after [restore_extracted "sizing round $round"]
    utl::info FLW 1003 [format "Sizing round %d: setup %.2f ps before, %.2f ps with the resized nets estimated, %.2f ps with their extracted networks." \
                          $round $before $estimated $after]
    if {$after > $best} {
      set best $after
      set best_masters [instance_masters]
    }
    if {$after >= 0.0 || $after < $before + 1.0} {
      break
    }
    set before $after
  }
  if {[worst_setup_ps] < $best} {
    set put_back 0
    dict for {name master} [instance_masters] {
      if {![dict exists $best_masters $name]} {
        utl::error FLW 1005 "Instance $name appeared during the sizing."
      }
      set old [dict get $best_masters $name]
      if {$old != $master} {
        replace_cell $name $old
        incr put_back
      }
    }
    set after [restore_extracted "putting back the best round"]
    utl::info FLW 1004 [format "Sizing: %d masters of the best round put back, setup %.2f ps (best round %.2f ps)." \
                          $put_back $after $best]
  }
}
