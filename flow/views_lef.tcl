# ============================================================================
# views_lef.tcl   Abstract LEF of the block
# ============================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set whole_lef $::env(VIEWS_WORK)/l15_icache_whole.lef
write_abstract_lef -bloat_occupied_layers $whole_lef

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# The block keeps every third M7 track free for the cluster's load-store
# buses, as one obstruction per track over the full die height. The whole
# layer obstruction of the abstract would close them, so the M7 obstruction
# is replaced by strips between the tracks, each one M7 spacing clear.
set tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend tracks [list [$box xMin] [$box xMax]]
  }
}
if {[llength $tracks] == 0} {
  utl::error FLW 956 "No reserved M7 tracks in $::env(VIEWS_DB)."
}

set spacing [$m7 getSpacing]
set left [$die xMin]
set spans {}
foreach track [lsort -integer -index 0 $tracks] {
  lassign $track track_left track_right
  lappend spans [list $left [expr {$track_left - $spacing}]]
  set left [expr {$track_right + $spacing}]
}
lappend spans [list $left [$die xMax]]
set strips ""
foreach span $spans {
  lassign $span strip_left strip_right
  if {$strip_right > $strip_left} {
    append strips [format "     RECT  %s %s %s %s ;\n" \
      [expr {$strip_left / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {$strip_right / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
}

set stream [open $whole_lef]
set text [read $stream]
close $stream
regsub {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+} $text "\\1$strips" text

set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream $text
close $stream
utl::info FLW 957 "Kept [llength $tracks] M7 tracks free in $::env(VIEWS_LEF)."
