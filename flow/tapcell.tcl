# ============================================================================
# tapcell.tcl   Row cutting, end caps and well taps
# ============================================================================

source $::env(FLOOR_LIB)

# Rows shorter than 14 um beside a macro are removed, since their taps
# would crowd out the logic they serve.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::floorplan_halo_um \
  -halo_width_y $::floorplan_halo_um \
  -row_min_width $::floorplan_min_row_um
