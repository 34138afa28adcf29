# ============================================================================
# floorplan_lib.tcl   Column geometry shared by floorplan scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Strips are measured from the core edge to the nearest macro, so that
# their rows stay 14 um wide once the macro halo is cut from them.
set ::floorplan_west_strip_um  16.20
set ::floorplan_east_strip_um  16.20
set ::floorplan_halo_um         2.16
set ::floorplan_min_row_um     14.00
set ::floorplan_banks           4

# Macros sit on multiples of 2.16 um from the die origin, the common grid
# of the rows (0.27 um) and the M4 tracks that meet the macro pins (0.048 um).
set ::floorplan_macro_grid_um   2.16
set ::floorplan_site_um         0.054

set ::floorplan_data_master     fakeram7_256x256
set ::floorplan_tag_master      fakeregfile_64x64

# ----------------------------------------------------------------------------
# Units and grids
# ----------------------------------------------------------------------------

proc fp_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc fp_um {value} {
  return [expr {double($value) / [fp_dbu]}]
}

proc fp_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# die and core boxes in um: {lx ly ux uy}
proc fp_box {which} {
  set block [ord::get_db_block]
  if {$which == "die"} {
    set rect [$block getDieArea]
  } else {
    set rect [$block getCoreArea]
  }
  return [list [fp_um [$rect xMin]] [fp_um [$rect yMin]] [fp_um [$rect xMax]] [fp_um [$rect yMax]]]
}

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# West and east x of bank column b in um, tag SRAM edge to data SRAM edge
proc fp_column {bank} {
  lassign [fp_box core] core_lx core_ly core_ux core_uy
  set west [expr {$core_lx + $::floorplan_west_strip_um}]
  set east [expr {$core_ux - $::floorplan_east_strip_um}]
  set width [expr {($east - $west) / $::floorplan_banks}]
  return [list [expr {$west + $bank * $width}] [expr {$west + ($bank + 1) * $width}]]
}

# Bank number from an instance name (u_bank_2/... or u_bank_2.... once
# flattened), or -1
proc fp_bank_of {name} {
  if {[regexp {(^|[/.])u_bank_([0-9]+)[/.]} $name -> _ bank]} {
    return $bank
  }
  return -1
}

proc fp_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
