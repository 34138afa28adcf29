# ============================================================================
# ci_checks.tcl   Constraint, macro and supply checks on the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set failures {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's SDC (or CHECK_SDC), read afresh: a command whose objects are
# not found leaves a warning here and nothing in the written copy.
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no valid objects|matches no} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Scan inputs have no net until the chains are stitched, and are counted
# apart from the real unconstrained endpoints. The timer prints names
# without the database's escapes.
set open_scan_inputs [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input != "NULL" && [$scan_input getNet] == "NULL"} {
    dict set open_scan_inputs [string map {\\ ""} [$inst getName]]/SI 1
  }
}
with_output_to_variable setup_log { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set unstitched 0
foreach line [lrange [split $setup_log "\n"] 1 end] {
  set pin_name [string trim $line]
  if {$pin_name == ""} {
    continue
  }
  if {[dict exists $open_scan_inputs $pin_name]} {
    incr unstitched
    continue
  }
  lappend unconstrained $pin_name
}
puts "unstitched scan inputs: $unstitched"
foreach pin_name [lrange $unconstrained 0 19] {
  puts "unconstrained endpoint $pin_name"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

with_output_to_variable clock_log { check_setup -no_clock -verbose }
puts $clock_log
if {[regexp {There (are|is) (\d+) unclocked register} $clock_log -> _ count]} {
  lappend failures "$count unclocked register pins"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED COVER FIXED} [$inst getPlacementStatus]] < 0} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros instead of 8"
}

# Cells against macros, rows and each other
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      if {$open_supplies < 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins without their supply net"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci_checks: [llength $failures] failures"
  exit 1
}
puts "ci_checks: pass"
