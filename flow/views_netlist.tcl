# ============================================================================
# views_netlist.tcl   Verilog netlist of the block
# ============================================================================

read_db $::env(VIEWS_DB)

# Fill, tap and decap cells have no function, so they are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS_NETLIST)
