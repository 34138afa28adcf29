# ============================================================================
# pictures.tcl   Layout and congestion pictures of the block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PICTURE_DB) 2_floorplan.sdc

set stem [file rootname [file tail $::env(PICTURE_DB)]]
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Placement: cells, macros and pins, without the grid
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -width $width $::env(REPORTS_DIR)/${stem}_layout.png

# Signal routing over the cells, without the grid
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width $width $::env(REPORTS_DIR)/${stem}_routing.png

# Power grid over the macros
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width $width $::env(REPORTS_DIR)/${stem}_grid.png

# Congestion from the global route's guides
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width $width $::env(REPORTS_DIR)/${stem}_congestion.png
}
