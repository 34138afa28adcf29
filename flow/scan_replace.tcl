# ============================================================================
# scan_replace.tcl   Scan flop replacement after the floorplan
# ============================================================================

# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt, which keep CLK, D and QN
# and add SE and SI. SE joins scan_en now, and SI stays open until the
# chains are stitched. Flops matching SCAN_EXCLUDE (the shift rotation
# counter and its reset stages) stay plain, because scan data there would
# stop the rotation.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 920 "No scan_en net."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  # The scan master has more pins than the plain one, so the flop is
  # rebuilt under its own name on its own nets.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Any other register type would be left out of the chains.
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![regexp {^(SDFH|DFFHQN|ICG)} [$master getName]]} {
    utl::warn FLW 922 "[$inst getName] ([$master getName]) has no scan version."
    incr other
  }
}
utl::info FLW 923 "Scan flops: $swapped swapped, $kept kept plain, $other without a scan version."
