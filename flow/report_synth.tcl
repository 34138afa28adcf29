# ============================================================================
# report_synth.tcl   Instance, flop, area and Vt counts after synthesis
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 macros 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name] } {
    dict incr counts flops
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts slvt }
    {_L$}  { dict incr counts lvt }
    {_R$}  { dict incr counts rvt }
  }
}

set cells [dict get $counts cells]
set lines {}
lappend lines [format "%-24s %10d" "instances" [expr {$cells + [dict get $counts macros]}]]
lappend lines [format "%-24s %10d" "standard cells" $cells]
lappend lines [format "%-24s %10d" "flops" [dict get $counts flops]]
lappend lines [format "%-24s %10d" "macros" [dict get $counts macros]]
lappend lines [format "%-24s %10.1f" "cell area um2" $cell_area]
lappend lines [format "%-24s %10.1f" "macro area um2" $macro_area]
foreach vt {slvt lvt rvt} {
  lappend lines [format "%-24s %10.1f" "$vt share %" [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
set out [open $::env(REPORTS_DIR)/synth_summary.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
