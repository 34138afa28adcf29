# ============================================================================
# post_pdn.tcl   Reserved M7 tracks and bump feed points
# ============================================================================

source $::env(FLOOR_LIB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [fp_dbu]
lassign [fp_box die] die_lx die_ly die_ux die_uy

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# The cluster routes its load-store buses on every third M7 track across
# the block, so each of those tracks is an obstruction over the full die
# height, one wire wide.
set m7 [$tech findLayer M7]
set track_grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set index 0
foreach x [$track_grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
  }
  incr index
}
utl::info FLW 910 "Reserved [expr {($index + 2) / 3}] of $index M7 tracks."

# ----------------------------------------------------------------------------
# M7 landing ends
# ----------------------------------------------------------------------------

# The grid ends an M7 landing flush with the last strap that it meets, so
# the outer row of cuts there has 4 nm of M7 beyond it, against the deck's
# 11 nm (V7.M7.EN.1). Each such end is lengthened by 50 nm.
set extension [expr {round(0.050 * $dbu)}]
set lengthened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set landings {}
    set via_boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend via_boxes $box
      } elseif {[$box getTechLayer] == $m7} {
        lappend landings $box
      }
    }
    foreach landing $landings {
      set x0 [$landing xMin]
      set x1 [$landing xMax]
      set top 0
      set bottom 0
      foreach via $via_boxes {
        if {[$via xMax] < $x0 || [$via xMin] > $x1} {
          continue
        }
        if {[$via yMax] >= [$landing yMax]} {
          set top 1
        }
        if {[$via yMin] <= [$landing yMin]} {
          set bottom 1
        }
      }
      if {$top} {
        odb::dbSBox_create $swire $m7 $x0 [$landing yMax] $x1 [expr {[$landing yMax] + $extension}] STRIPE
        incr lengthened
      }
      if {$bottom} {
        odb::dbSBox_create $swire $m7 $x0 [expr {[$landing yMin] - $extension}] $x1 [$landing yMin] STRIPE
        incr lengthened
      }
    }
  }
}
utl::info FLW 912 "Lengthened $lengthened M7 landing ends."

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Bumps stand on a 50 um grid from (25, 25) um, VDD where the row and column
# indices sum to an even number. A bump whose 16 um pad lies inside the die
# feeds each M9 strap of its net that lies wholly under the pad, since a
# strap that the pad's edge only clips may miss the opening. The pad lands
# on the strap over its full 16 um, so the feed points tile that length one
# strap width apart. A single point at the pad's centre crowded the whole
# bump current into one square of thin M9.
set pitch 50.0
set first 25.0
set pad 16.0
set m9 [$tech findLayer M9]
set points [dict create VDD {} VSS {}]
for {set column 0} {$first + $column * $pitch + $pad / 2 <= $die_ux} {incr column} {
  for {set row 0} {$first + $row * $pitch + $pad / 2 <= $die_uy} {incr row} {
    set x [expr {$first + $column * $pitch}]
    set y [expr {$first + $row * $pitch}]
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m9} {
          continue
        }
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        if {[$box xMin] / $dbu >= $x - $pad / 2 && [$box xMax] / $dbu <= $x + $pad / 2
            && [$box yMin] / $dbu <= $y - $pad / 2 && [$box yMax] / $dbu >= $y + $pad / 2} {
          set count [expr {int(floor($pad / $width))}]
          for {set step 0} {$step < $count} {incr step} {
            set point_y [expr {$y - ($count - 1) * $width / 2 + $step * $width}]
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $center $point_y]
          }
        }
      }
    }
  }
}

set file [open $::env(BUMP_SOURCES_FILE) w]
puts $file "# Bump feed points of l15_icache: layer, x and y in um on the M9 straps"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file "  [join [dict get $points $net_name] ",\n  "]"
  puts $file "\]"
  utl::info FLW 911 "$net_name: [llength [dict get $points $net_name]] feed points."
}
close $file
