# ============================================================================
# pins.tcl   Port placement from the pin order file
# ============================================================================

source $::env(FLOOR_LIB)

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------

set sections [dict create]
set section ""
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line == "" || [string index $line 0] == "#"} {
    continue
  }
  if {[regexp {^\[(\w+)\]$} $line -> section]} {
    continue
  }
  dict lappend sections $section $line
}
close $file

set block [ord::get_db_block]

# Port names of one order entry: name, name[i] or name[lo:hi], each bit
# offset by base. A bus port in a per-core entry is named by its bits.
proc expand_entry {entry base} {
  set block [ord::get_db_block]
  if {[string first "\[" $entry] < 0 && [$block findBTerm $entry] != "NULL"} {
    return [list $entry]
  }
  set name $entry
  set low 0
  set high 0
  if {[regexp {^(\w+)\[(\d+)(:(\d+))?\]$} $entry -> name low _ high] && $high == ""} {
    set high $low
  }
  set ports {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    set port "$name\[[expr {$base + $bit}]\]"
    if {[$block findBTerm $port] == "NULL"} {
      utl::error FLW 901 "Pin order entry $entry names no port $port."
    }
    lappend ports $port
  }
  return $ports
}

# Per-core width of each bus: its bit count over the eight cores
set core_widths [dict create]
foreach bterm [$block getBTerms] {
  regexp {^(\w+)} [$bterm getName] -> name
  dict incr core_widths $name
}
dict for {name count} $core_widths {
  dict set core_widths $name [expr {$count / 8}]
}

# Ports spread evenly from low to high along one edge, centred on the
# nearest track of the pin layer
proc place_row {ports edge low high} {
  lassign [fp_box die] die_lx die_ly die_ux die_uy
  if {$edge == "north" || $edge == "south"} {
    set layer M5
    set size {0.024 0.240}
  } else {
    set layer M4
    set size {0.240 0.024}
  }
  set pitch 0.048
  set offset 0.012
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_uy] }
      south { set location [list $along $die_ly] }
      west  { set location [list $die_lx $along] }
      east  { set location [list $die_ux $along] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

# ----------------------------------------------------------------------------
# Core segments
# ----------------------------------------------------------------------------

set margin 1.0
for {set core 0} {$core < 8} {incr core} {
  set ports {}
  foreach entry [dict get $sections core] {
    regexp {^(\w+)} $entry -> name
    lappend ports {*}[expand_entry $entry [expr {$core * [dict get $core_widths $name]}]]
  }
  lassign [fp_column [expr {$core % 4}]] west east
  set edge [expr {$core < 4 ? "north" : "south"}]
  place_row $ports $edge [expr {$west + $margin}] [expr {$east - $margin}]
}

# ----------------------------------------------------------------------------
# West and east strips
# ----------------------------------------------------------------------------

lassign [fp_box core] core_lx core_ly core_ux core_uy
foreach edge {west east} {
  set ports {}
  foreach entry [dict get $sections $edge] {
    lappend ports {*}[expand_entry $entry 0]
  }
  place_row $ports $edge [expr {$core_ly + $margin}] [expr {$core_uy - $margin}]
}

# Every port must have been placed by the order file.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] is missing from the pin order file."
  }
}
