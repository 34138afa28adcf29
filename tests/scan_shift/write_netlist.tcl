# ============================================================================
# write_netlist.tcl   Netlist of a database for the shift simulation
# ============================================================================

# Masters without signal pins (taps, fill, decaps) are left out.
read_db $::env(SCAN_SHIFT_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
