# ==============================================================================
# rows.tcl               rows cut around the SRAMs
# ==============================================================================

# The halo keeps cells off the SRAM edges. Below each SRAM it leaves two
# rows free for the Metal2 escape of its south pins.
cut_rows -halo_width_x 4.80 -halo_width_y 7.56

# ---------------------------------------------------------------- top: no rows beside the partitions
# The channels and margins around the partitions hold only the trunks, so
# the rows end at the strip's top edge and a blockage covers the rest.
set block [ord::get_db_block]
set strip_top ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    set bottom [[$inst getBBox] yMin]
    if {$strip_top eq "" || $bottom < $strip_top} {
      set strip_top $bottom
    }
  }
}
if {$strip_top ne ""} {
  set removed 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_top} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  set core [$block getCoreArea]
  odb::dbBlockage_create $block [$core xMin] $strip_top [$core xMax] [$core yMax]
  puts "rows: $removed rows removed above the strip"

  # Partial blockages over the bands above the top SRAMs, for global
  # placement only
  source [file join [file dirname [info script]] strip_bands.tcl]
  strip_bands_hold
}
