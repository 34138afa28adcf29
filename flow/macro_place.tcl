# ============================================================================
# macro_place.tcl   Tag and data SRAMs of each bank column
# ============================================================================

source $::env(FLOOR_LIB)

lassign [fp_box core] core_lx core_ly core_ux core_uy
set middle [expr {($core_ly + $core_uy) / 2.0}]
set grid $::floorplan_macro_grid_um
set site $::floorplan_site_um

# Data SRAM on the column's east edge, pins west toward the bank logic
foreach inst [fp_macros $::floorplan_data_master] {
  set bank [fp_bank_of [$inst getName]]
  lassign [fp_column $bank] west east
  set master [$inst getMaster]
  set x [expr {floor(($east - [fp_um [$master getWidth]]) / $site) * $site}]
  set y [fp_snap [expr {$middle - [fp_um [$master getHeight]] / 2.0}] $grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Tag SRAM on the column's west edge, mirrored so that its pins face east
foreach inst [fp_macros $::floorplan_tag_master] {
  set bank [fp_bank_of [$inst getName]]
  lassign [fp_column $bank] west east
  set master [$inst getMaster]
  set x [expr {ceil($west / $site) * $site}]
  set y [fp_snap [expr {$middle - [fp_um [$master getHeight]] / 2.0}] $grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# Keep-out ring around every macro
set block [ord::get_db_block]
set halo [expr {round($::floorplan_halo_um * [fp_dbu])}]
foreach inst [concat [fp_macros $::floorplan_data_master] [fp_macros $::floorplan_tag_master]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
