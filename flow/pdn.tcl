# ============================================================================
# pdn.tcl   Power grid from cell rails to the bump mesh
# ============================================================================

source $::env(FLOOR_LIB)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, also over the SRAMs. Offsets place each pattern's first strap
# (VSS) by its centre from the core origin. VDD and VSS are half a pitch
# apart on M6, so that each M8 strap can lie over an M6 strap of its net.
# The SRAMs' M4 supply pins are fed through the M5 straps, which at
# 0.120 um carried the largest drop of any layer.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.400 -offset 0.513

# Every third M7 track belongs to the cluster's load-store buses, so M7
# carries only minimum-width landings for the via stacks between M6 and
# M8, on free tracks (x = 0.080 + 0.192 k from the die origin), one pair
# for every M6 pitch.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 2.656 -pitch 5.376 -offset 0.224

# Bump mesh at the layers' widest straps. M8 straps sit over every M6
# pair. M9 straps of VDD are centred on multiples of 8 um from the die
# origin, so that every 16 um bump pad (at 25 + 50 k um) covers two whole
# straps of its net.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 0.700 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 2.000 -pitch 8.000 -offset 1.840

# V6 and V7 cuts at 78 nm and V8 at 114 nm meet the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The M5 straps cross the macros' M4 supply pins. The core grid keeps out
# of a halo one row narrower than the placement halo. With the whole halo,
# the rail on its edge lost its via stacks across the macro's width, and
# the hold repair run read 2.84% of VSS drop in the row below bank 1's data
# SRAM, 30 um from the nearest stack.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([fp_dbu])}]
set grid_halo [expr {$::floorplan_halo_um - $row_height}]
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $::floorplan_data_master $::floorplan_tag_master] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}
