# ============================================================================
# report_place.tcl   Utilization and slow-corner timing after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_summary.rpt
set file [open $report w]

# Utilization: cells, taps and macros over the core. Vt share of cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set instances 0
set cells 0
set slvt 0
set slvt_sequential 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr instances
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
      if {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
        incr slvt_sequential
      }
    }
  }
}
puts $file [format "%-28s %12d" "instances" $instances]
puts $file [format "%-28s %12.1f" "core area um2" $core_area]
puts $file [format "%-28s %12.1f" "cells, taps and macros um2" $used]
puts $file [format "%-28s %12.2f" "utilization %" [expr {100.0 * $used / $core_area}]]
puts $file [format "%-28s %12.2f" "SLVT share of cells %" [expr {100.0 * $slvt / $cells}]]
puts $file [format "%-28s %12d" "SLVT flops and clock gates" $slvt_sequential]
puts $file ""
close $file

# Slow-corner timing with placement parasitics
report_design_area >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Register paths alone, then every path apart from scan_en. The second
# exception exists only in this report, to separate the scan enable tree
# (a placement-stage buffer tree, repaired later) from the logic.
set file [open $report a]
puts $file "\nRegister to register"
close $file
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 5 \
  -fields {fanout} -digits 1 >> $report
set_false_path -from [get_ports scan_en]
set file [open $report a]
puts $file "\nWithout paths from scan_en"
close $file
report_wns >> $report
report_tns >> $report

puts [exec head -12 $report]
