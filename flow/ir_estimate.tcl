# ============================================================================
# ir_estimate.tcl   Early static IR drop of the placed block
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# IR_MODE is func (every bank reads each cycle) or shift (scan shift).
set mode        [expr {[info exists ::env(IR_MODE)] ? $::env(IR_MODE) : "func"}]
set ir_dir      $::env(IR_DIR)
set database    $::env(IR_DB)
set bump_file   $::env(IR_SOURCES)
file mkdir $ir_dir

set supply_volts     0.70
set slow_supply      0.63
set bump_pitch       50.0
set bump_first       25.0
set feed_size        1.6
set limit_pct        2.4
set high_limit_pct   3.0
set high_power_scale 1.25

# Plan estimates of macro power, in W, with every bank active each cycle
set macro_power [dict create fakeram7_256x256 4.0e-3 fakeregfile_64x64 1.5e-3]

set_thread_count 8

# ----------------------------------------------------------------------------
# Design and typical corner
# ----------------------------------------------------------------------------

# Power is taken at the typical corner (TT, 0.7 V), as sign-off takes it.
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach master [dict keys $macro_power] {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). The values are those of the extraction rules, in
# kohm per um of the 40 nm LEF width (0.34 and 0.36 ohm per square).
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Clocks and activity
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {$mode eq "func"} {
  # Every bank reads each cycle. A toggle rate of 0.15 a cycle on every
  # data net is taken for that, between the usual 0.1 for logic and the
  # 0.2 of a busy data path. Clock pins toggle twice a cycle. Densities
  # are in toggles per ps.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  create_clock -name clk      -period 1000  [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_power_activity -global -density [expr {0.15 / 1000.0}]
  set macro_scale 1.0
} else {
  # Shift: clk runs at 400 MHz and each root gate passes one edge in
  # four, so every register group is clocked at 100 MHz. Random patterns
  # toggle a flop on half of its group's edges, taken for all data nets.
  # The SRAMs are disabled. The density is given outright, because
  # -activity divides by the shortest clock period, which a generated
  # clock does not have yet at this point.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  create_clock -name clk -period 2500 [get_ports clk]
  foreach group {0 1 2 3} {
    set first_edge [expr {2 * $group + 1}]
    create_generated_clock -name shift_group$group -source [get_ports clk] \
      -master_clock clk -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 8}]] \
      [get_pins u_clock_control/u_root_gate_$group/u_icg/GCLK]
  }
  set_power_activity -global -density [expr {0.5 / 10000.0}]
  set macro_scale 0.0
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power
set scene [sta::cmd_scene]

# Cell power by instance, with the macros' Liberty power kept apart
set cell_power  0.0
set cell_powers {}
set macro_insts {}
foreach inst [$block getInsts] {
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  if {[dict exists $macro_power [[$inst getMaster] getName]]} {
    lappend macro_insts $inst $power
  } else {
    lappend cell_powers $inst $power
    set cell_power [expr {$cell_power + $power}]
  }
}

set macro_plan 0.0
foreach {inst power} $macro_insts {
  set macro_plan [expr {$macro_plan + $macro_scale * [dict get $macro_power [[$inst getMaster] getName]]}]
}

# Gated clock nets
# Before the clock tree is built, each clock gate carries the switching
# power of its whole gated net, and the four root gates stand within 5 um.
# The spread case moves that power onto the gate's loads, as the tree's
# last buffers among the sinks will draw it.
proc value_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

set spread [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set switching [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 1]
  dict set spread $inst [expr {[value_of $spread $inst] - $switching}]
  foreach load $loads {
    dict set spread $load [expr {[value_of $spread $load] + $switching / [llength $loads]}]
  }
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

set points [dict create VDD {} VSS {}]
set file [open $bump_file]
foreach line [split [read $file] "\n"] {
  regexp {^sources\.(\w+)} $line -> net_name
  if {[regexp {\["M9", *([-0-9.]+), *([-0-9.]+)\]} $line -> x y]} {
    dict lappend points $net_name [list $x $y]
  }
}
close $file
foreach net_name {VDD VSS} {
  if {[llength [dict get $points $net_name]] == 0} {
    utl::error FLW 925 "No feed points for $net_name in $bump_file."
  }
}

# The one-bump check keeps the feed points of the bump of each net that
# lies nearest the die centre.
lassign [[$block getDieArea] center] center_x center_y
set center_x [expr {$center_x / double([$block getDbUnitsPerMicron])}]
set center_y [expr {$center_y / double([$block getDbUnitsPerMicron])}]
set single [dict create]
foreach net_name {VDD VSS} {
  set best {}
  set best_distance 1e9
  foreach point [dict get $points $net_name] {
    lassign $point x y
    set bump_x [expr {$bump_first + round(($x - $bump_first) / $bump_pitch) * $bump_pitch}]
    set distance [expr {hypot($bump_x - $center_x, $y - $center_y)}]
    if {$distance < $best_distance - 1e-6} {
      set best_distance $distance
      set best [list $bump_x $y]
    }
  }
  lassign $best bump_x bump_y
  dict set single $net_name {}
  foreach point [dict get $points $net_name] {
    lassign $point x y
    if {abs($x - $bump_x) < $bump_pitch / 2 && $y == $bump_y} {
      dict lappend single $net_name $point
    }
  }
}

# ----------------------------------------------------------------------------
# Grid analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The analysis adds a set instance power to the instance's Liberty power.
# Sign-off adds the plan figure to each SRAM's Liberty power, and so does
# the estimate. With the plan figure alone, the drop at bank 2's tag SRAM
# read 1.4 points under the sign-off's on the same grid.
proc set_extra_power {cells scale moves macro_insts macro_power macro_scale} {
  foreach {inst power} $cells {
    set extra [expr {($scale - 1.0) * $power + [value_of $moves $inst]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $extra
  }
  foreach {inst power} $macro_insts {
    set plan [dict get $macro_power [[$inst getMaster] getName]]
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr {$scale * $macro_scale * $plan + ($scale - 1.0) * $power + [value_of $moves $inst]}]
  }
}

# Returns the worst drop in volts of one net fed at the given points, and
# the cell pin where it occurs.
proc solve {case net_name net_points voltage feed_size ir_dir} {
  set vsrc $ir_dir/${case}_$net_name.vsrc
  set file [open $vsrc w]
  foreach point $net_points {
    lassign $point x y
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $feed_size $voltage]
  }
  close $file

  set voltage_file $ir_dir/${case}_$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file

  set worst -1.0
  set file [open $voltage_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name pin layer x y pin_voltage
    set drop [expr {abs($pin_voltage - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst_name ($x, $y)"
    }
  }
  close $file
  if {$worst < 0} {
    utl::error FLW 924 "No pin voltages for $net_name in case $case."
  }
  return [list $worst $where]
}

set results {}
set cases [list [list $mode 1.0 all placed] [list ${mode}_spread 1.0 all spread]]
if {$mode eq "func"} {
  lappend cases [list ${mode}_high $high_power_scale all placed] \
    [list ${mode}_one_bump 1.0 one placed]
}
foreach case $cases {
  lassign $case name scale feeds clocks
  set moves [expr {$clocks eq "spread" ? $spread : {}}]
  set_extra_power $cell_powers $scale $moves $macro_insts $macro_power $macro_scale
  foreach net_name {VDD VSS} {
    set net_points [expr {$feeds eq "all" ? [dict get $points $net_name] : [dict get $single $net_name]}]
    set voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    lassign [solve $name $net_name $net_points $voltage $feed_size $ir_dir] drop where
    lappend results [list $name $scale [llength $net_points] $net_name $drop $where]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set macro_liberty 0.0
foreach {inst power} $macro_insts {
  set macro_liberty [expr {$macro_liberty + $power}]
}
set total [expr {$cell_power + $macro_liberty + $macro_plan}]
set report $ir_dir/ir_estimate_$mode.rpt
set file [open $report w]
puts $file "Static IR drop estimate of l15_icache, mode $mode, placed database"
puts $file "Database   $database"
puts $file ""
puts $file [format "%-34s %9.2f mW" "standard cells (Liberty, TT)" [expr {$cell_power * 1e3}]]
puts $file [format "%-34s %9.2f mW" "SRAMs (Liberty)" [expr {$macro_liberty * 1e3}]]
puts $file [format "%-34s %9.2f mW" "SRAMs (plan)" [expr {$macro_plan * 1e3}]]
puts $file [format "%-34s %9.2f mW" "total" [expr {$total * 1e3}]]
puts $file ""

# The limit is judged twice: of the typical supply, at which the power is
# taken, and of the slow corner's 0.63 V, at which the same power draws
# 0.7/0.63 times the current.
puts $file [format "%-16s %6s %6s %-4s %9s %8s %8s %8s %-9s  %s" \
  case scale feeds net "drop mV" "% 0.70V" "% 0.63V" "limit %" result "worst cell pin"]
foreach row $results {
  lassign $row name scale feed_count net_name drop where
  set limit [expr {$scale > 1.0 ? $high_limit_pct : $limit_pct}]
  set pct [expr {100.0 * $drop / $supply_volts}]
  set slow_pct [expr {100.0 * $drop * $supply_volts / $slow_supply / $slow_supply}]
  set verdict [format "%s/%s" [expr {$pct <= $limit ? "ok" : "over"}] \
    [expr {$slow_pct <= $limit ? "ok" : "over"}]]
  if {[string match *one_bump $name]} {
    set verdict "-"
  }
  puts $file [format "%-16s %6.2f %6d %-4s %9.2f %8.2f %8.2f %8.1f %-9s  %s" \
    $name $scale $feed_count $net_name [expr {$drop * 1e3}] $pct $slow_pct $limit $verdict $where]
}
puts $file ""
puts $file "Liberty power by group (the Macro line is replaced by the plan figures above)"
close $file
report_power >> $report
puts [exec cat $report]
