# ============================================================================
# post_place.tcl   Setup repair and supplies after detailed placement
# ============================================================================

# The stage sets no unused cells of its own, so the flow's list is applied
# here. It keeps the flops and clock gates in their synthesized Vt.
set_dont_use $::env(DONT_USE_CELLS)

# Scan enable tree
# scan_en reaches every scan flop from a port with a zero input delay
# against clk, and the tree that repair_design builds for slew misses setup
# at its far end, more so once its buffers are legalized. A setup pass on
# the legal placement sizes that tree, and a second legalization places
# what it adds.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Supplies of the cells added in placement
global_connect
