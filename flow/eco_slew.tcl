# ============================================================================
# eco_slew.tcl   Repeaters on slow nets that the last pass changes
# ============================================================================

# Each pass's decision reads the slews of the block that the pass before
# it routed, but no decision reads the last pass's routed block. This
# session, the last of the last pass, replays every edit of the pass and
# reads the signal nets that the edits change (nets joined by a removed
# buffer, nets with moved loads, new nets), which carry placement
# estimates. Estimated nets of weak drivers read 20 to 50% faster than
# routed (Run Record: Change on the Routed Block, section 9: 248.7 ps
# estimated, 345.4 ps at sign-off), so such a net whose worst load reads
# over estimated_goal, a third under the 320 ps limit, gets a repeater
# beside its driver for all its loads when the driver is weaker than the
# repeater. A stronger driver's net is only reported. The edits are
# appended to the pass's edit file.
#
# Environment: RESULTS_DIR, MODE_DIR, CORNERS, SLEW_SPEF (the extracted
# routed block), SLEW_EDITS (the pass's edit file, appended to).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco_session.tcl

set estimated_goal 210.0
set repeater_cell  BUFx6f_ASAP7_75t_L

eco_session_load func $::env(SLEW_SPEF) slew
eco_replay [eco_read_edits $::env(SLEW_EDITS)]

# Nets left estimated by the replay
set others_path $::eco_parasitics_dir/others.txt
if {![file exists $others_path]} {
  utl::error FLW 1090 "No list of estimated nets $others_path."
}
set in [open $others_path]
set estimated [split [string trim [read $in]] "\n"]
close $in

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

proc weaker_than_repeater {driver} {
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[regexp {^(HB|SDF|DFF|ICG)} $master] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return 1
  }
  if {![regexp {x(\d+)(p(\d+))?f?_ASAP7} $master -> whole _ fraction]} {
    return 1
  }
  set strength [expr {$fraction == "" ? double($whole) : double("$whole.$fraction")}]
  return [expr {$strength < 6.0}]
}

set edits {}
set left 0
foreach name $estimated {
  if {$name == ""} {
    continue
  }
  set net [sta::find_net $name]
  if {$net == "NULL" || $net == ""} {
    utl::error FLW 1091 "No net $name."
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] != "SIGNAL"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    continue
  }
  set worst 0.0
  foreach load $loads {
    set slew [eco_slew $load]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $estimated_goal} {
    continue
  }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {![weaker_than_repeater $driver]} {
    utl::info FLW 1092 [format "Slew %.1f ps estimated on %s (%s, %d loads) left." \
                          $worst [get_full_name $net] $master [llength $loads]]
    incr left
    continue
  }
  set count [llength $edits]
  set names [lmap load $loads {get_full_name $load}]
  set edit [list insert_buffer -buffer_cell $repeater_cell -net [get_full_name $net] \
    -load_pins $names -location [eco_pin_location $driver] -buffer_name eco_slew_$count \
    -net_name eco_slew_net_$count]
  eco_replay_edit $edit
  lappend edits $edit
  utl::info FLW 1093 [format "Slew %.1f ps estimated on %s (%s, %d loads): repeater beside the driver." \
                        $worst [get_full_name $net] $master [llength $loads]]
}
utl::info FLW 1094 "[llength $edits] repeaters on changed nets over $estimated_goal ps, $left nets of stronger drivers left."

set out [open $::env(SLEW_EDITS) a]
puts $out "# Repeaters on slow changed nets (flow/eco_slew.tcl)"
foreach edit $edits {
  puts $out $edit
}
close $out
exit
