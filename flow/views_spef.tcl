# ============================================================================
# views_spef.tcl   Parasitics of the routed block
# ============================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  utl::error FLW 953 "No routed nets in $::env(VIEWS_DB)."
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one RC set, taken for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
utl::info FLW 954 "Extracted $routed routed nets into $::env(VIEWS_SPEF)."
