# ==============================================================================
# strip_bands.tcl        partial placement blockages over the top SRAM bands
# ==============================================================================

# The rows above each top SRAM are the only horizontal routing between the
# strip's middle and the partition above that SRAM, beside the Metal5 that
# passes over the SRAM itself. Left to itself, global placement filled
# these bands to the density of the middle with the register file, the
# gain loop, the magnitude and the position units, whose nets to the
# middle then crossed the SRAM edges and overflowed there
# (runs/r07_top_route.rst).
#
# During global placement only, a partial blockage over each band lets
# cells take STRIP_BAND_DENSITY percent of its sites, which leaves room for
# the port registers at the partition's pins and the registers at the
# SRAM's pins, and sends the rest to the middle. Detailed placement, the
# tree and repair see no blockage, so they can still place buffers there.
#
# strip_bands_hold     creates the blockages (after the rows are cut)
# strip_bands_release  removes them again (after global placement)

proc strip_bands_list {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round(4.80 * $dbu)}]
  set halo_y [expr {round(7.56 * $dbu)}]
  set strip_top ""
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend srams $inst
    } else {
      set bottom [[$inst getBBox] yMin]
      if {$strip_top eq "" || $bottom < $strip_top} {
        set strip_top $bottom
      }
    }
  }
  if {$strip_top eq ""} {
    return {}
  }
  set core [$block getCoreArea]
  set bands {}
  foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
    set y0 [expr {[$box yMax] + $halo_y}]
    if {$y0 < $strip_top} {
      lappend bands [list $x0 $y0 $x1 $strip_top]
    }
  }
  return $bands
}

proc strip_bands_hold {} {
  if {![info exists ::env(STRIP_BAND_DENSITY)] || $::env(STRIP_BAND_DENSITY) eq ""} {
    return
  }
  set density $::env(STRIP_BAND_DENSITY)
  if {![string is double -strict $density] || $density <= 0 || $density >= 100} {
    error "strip_bands: STRIP_BAND_DENSITY must lie between 0 and 100, not '$density'"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands [strip_bands_list $block]
  if {[llength $bands] != 2} {
    error "strip_bands: expected a band above each of two top SRAMs, found [llength $bands]"
  }
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
    puts [format "strip_bands: cells may take %.0f %% of (%.2f, %.2f) to (%.2f, %.2f) in global placement" \
      $density [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

proc strip_bands_release {} {
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed > 0} {
    puts "strip_bands: $removed partial blockages removed after global placement"
  }
}
