# ============================================================================
# pre_cts.tcl   Clock wire model and SRAM clock pins before the tree
# ============================================================================

# Clock wires
# The tree's trunks route on M4 and above, and the platform's clock wire
# estimate (51 ohm/um) is close to M2's. M5 is the layer the trunks use.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, which
# clocks the SRAMs well before the flops that drive their inputs and costs
# hold buffers at every SRAM input. The pins are taken off their nets here
# and joined to the nearest leaf of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk rclk wclk} $pin] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      utl::error FLW 940 "[$inst getName]/$pin has no clock."
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree."
