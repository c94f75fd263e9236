# ==============================================================================
# rail_repair.tcl        supply rails left without a via to the grid
# ==============================================================================

# A Metal1 rail piece that no via stack reaches floats. At the top the
# trunks follow CHANNEL_WIDTH (40 um) while the partitions stand 39.84 um
# apart, so at one channel mouth the trunk ends beside the top row and its
# rail piece got no stack. Each such piece is tied to the same net's rail
# two rows away by a Metal2 strap with a via at both ends, and detailed
# routing then clears any signal wire that the strap crosses.
# True when no placed cell overlaps the box
proc strap_site_free {block x1 y1 x2 y2} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

proc rail_repair {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set via [$tech findVia Via1_XY]
  set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set tracks [$block findTrackGrid $metal2]
  set track_x [lsort -integer [$tracks getGridX]]
  set repaired 0

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set v [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {[[$v getBottomLayer] getName] eq "Metal1"} {
            lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
        }
      }
    }

    set fed {}
    set floating {}
    foreach rail $rails {
      lassign $rail x1 y1 x2 y2
      set reached 0
      foreach stack $stacks {
        lassign $stack sx1 sy1 sx2 sy2
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          set reached 1
          break
        }
      }
      if {$reached} {
        lappend fed $rail
      } else {
        lappend floating $rail
      }
    }

    foreach rail $floating {
      lassign $rail x1 y1 x2 y2 swire
      set y [expr {($y1 + $y2) / 2}]
      set partner {}
      foreach other $fed {
        lassign $other ox1 oy1 ox2 oy2
        set oy [expr {($oy1 + $oy2) / 2}]
        if {abs(abs($oy - $y) - $pitch) <= 1 && $ox1 < $x2 && $ox2 > $x1} {
          set partner [list [expr {max($x1, $ox1)}] [expr {min($x2, $ox2)}] $oy]
          break
        }
      }
      if {$partner eq {}} {
        error "rail_repair: $name rail at ([expr {$x1 / 1000.0}], [expr {$y / 1000.0}]) has no fed rail beside it"
      }
      lassign $partner low high other_y
      set middle [expr {($low + $high) / 2}]
      set bottom [expr {min($y, $other_y) - $pitch / 2}]
      set top    [expr {max($y, $other_y) + $pitch / 2}]
      set x {}
      foreach track $track_x {
        if {$track < $low + 500 || $track > $high - 500
            || ($x ne {} && abs($track - $middle) >= abs($x - $middle))} {
          continue
        }
        if {![strap_site_free $block [expr {$track - 480}] $bottom [expr {$track + 480}] $top]} {
          continue
        }
        set x $track
      }
      if {$x eq {}} {
        error "rail_repair: $name rail at ([expr {$x1 / 1000.0}], [expr {$y / 1000.0}]) leaves no free Metal2 track"
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      odb::dbSBox_create $swire $via $x $other_y STRIPE
      odb::dbSBox_create $swire $metal2 [expr {$x - 100}] [expr {min($y, $other_y) - 145}] \
        [expr {$x + 100}] [expr {max($y, $other_y) + 145}] STRIPE
      # No cell may stand under the strap, since the placement check counts
      # a supply strap over a cell as a blocked layer (DPL-0010).
      odb::dbBlockage_create $block [expr {$x - 480}] $bottom [expr {$x + 480}] $top
      puts [format "rail_repair: %s rail %.2f-%.2f at y %.2f tied to y %.2f at x %.2f" \
        $name [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y / 1000.0}] \
        [expr {$other_y / 1000.0}] [expr {$x / 1000.0}]]
      incr repaired
    }
  }
  puts "rail_repair: $repaired rail pieces tied"
  return $repaired
}

# The gap under a strap breaks the NWell spacing between the cells on
# either side (NW.b, 0.62 um). Once the fillers are placed, each row's gap
# under a strap gets a filler of its width, which holds only the rails,
# and the blockage goes, since the placement check counts a cell on a
# blocked site as outside the rows.
proc rail_fill {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set filled 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x2 - $x1 != 960} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2
          || [$row_box xMin] > $x1 || [$row_box xMax] < $x2} {
        continue
      }
      if {![strap_site_free $block $x1 [$row_box yMin] $x2 [$row_box yMax]]} {
        continue
      }
      incr filled
      set cell [odb::dbInst_create $block [$db findMaster sg13g2_fill_2] rail_fill_$filled]
      $cell setOrient [$row getOrient]
      $cell setLocation $x1 [$row_box yMin]
      $cell setPlacementStatus FIRM
    }
  }
  global_connect
  puts "rail_fill: $filled fillers under supply straps"
  return $filled
}
