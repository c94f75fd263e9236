# ==============================================================================
# floorplan_top.tcl      top die and core from the partitions and the top area
# ==============================================================================

# The four partitions stand in a row above the top strip, with channels of
# CHANNEL_WIDTH between them and SIDE_MARGIN beside and above them for the
# TopMetal1 trunks. The strip takes the top's own cells and its two SRAMs.
# Its height makes the top's cells and SRAMs fill TARGET_UTILIZATION percent
# of the core less the partition outlines, and never falls below an SRAM
# plus a band of rows for the registers at the partition pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set cell_area  0.0
set scan_extra 0.0
set sram_area  0.0
set sram_width 0.0
set sram_height 0.0
set partition_width 0.0
set partition_height 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[string match RM_IHPSG13_* $name]} {
    set sram_area [expr {$sram_area + $width * $height}]
    set sram_width $width
    set sram_height $height
  } elseif {[$master isBlock]} {
    set partition_width $width
    set partition_height $height
    incr partitions
  } elseif {![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + $width * $height}]
    set scan_master [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {[string match sg13g2_df* $name] && $scan_master ne "NULL"} {
      set scan_extra [expr {$scan_extra + ([$scan_master getWidth] - [$master getWidth]) * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
}

# ---------------------------------------------------------------- cells that later steps add
# Each constant input gets a tie cell of its own, and each signal port a
# buffer. Flops without a reset have RESET_B tied high, so the ties alone
# can reach a few percent of the area.
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set later_area 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set extra [expr {[llength [$net getITerms]] - 2}]
      set later_area [expr {$later_area + max($extra, 0) * [$tie_master getWidth] * double([$tie_master getHeight]) / $dbu / $dbu}]
    }
  }
}
set ports [llength [$block getBTerms]]
set later_area [expr {$later_area + $ports * [$buffer_master getWidth] * double([$buffer_master getHeight]) / $dbu / $dbu}]

# ---------------------------------------------------------------- core outline
set site_width 0.48
set row_height 3.78
set channel $::env(CHANNEL_WIDTH)
set margin  $::env(SIDE_MARGIN)

set width [expr {$partitions * $partition_width + ($partitions - 1) * $channel + 2 * $margin}]
set width [expr {ceil($width / $site_width) * $site_width}]

set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set placeable   [expr {($cell_area + $scan_extra + $later_area + $sram_area) / $utilization}]
set height      [expr {($placeable + $partitions * $partition_width * $partition_height) / $width}]
set strip       [expr {$height - $partition_height - $margin}]

# An SRAM, its halos and STRIP_ROWS um of rows above it. The SRAM spans
# nearly a whole partition, so that band holds the registers at every pin
# of the partition above. Buffering, repair and the tree add about a
# quarter to the synthesized area there, and with bands of 120 and 150 um
# the band above the west SRAM was over 100 % full after the tree
# (DPL-0036). The strip's height also sets its horizontal tracks: with 200
# um of rows (a strip of 408 um) about 1,250 tracks were left after the
# layer adjustments, and about 1,269 nets crossed the strip's middle, so
# global routing did not converge. STRIP_ROWS is set in config.mk.
set least_strip [expr {$sram_height + 7.56 + $::env(STRIP_ROWS) + 7.56}]
set strip  [expr {ceil(max($strip, $least_strip) / $row_height) * $row_height}]
set height [expr {$strip + $partition_height + $margin}]
set height [expr {ceil($height / $row_height) * $row_height}]

# The die edge keeps room for the south pins and the TopMetal2 straps' ends
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x1  [expr {$margin_x + $width}]
set core_y1  [expr {$margin_y + $height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

set ::env(DIE_AREA)    [format "0 0 %.2f %.2f" $die_x1 $die_y1]
set ::env(CORE_AREA)   [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]

# Signal pins lie between the two SRAMs, clear of their halos
set ::env(PIN_SPAN) [list [expr {$margin_x + $sram_width + 20.0}] [expr {$core_x1 - $sram_width - 20.0}]]

puts [format "floorplan: cells %.0f um2, scan %.0f um2, ties and port buffers %.0f um2, SRAMs %.0f um2, %d partitions of %.2f x %.2f um" \
  $cell_area $scan_extra $later_area $sram_area $partitions $partition_width $partition_height]
puts [format "floorplan: core %.2f x %.2f um, strip %.2f um, die %s, aspect %.2f" \
  $width $height $strip $::env(DIE_AREA) [expr {$die_x1 / $die_y1}]]
