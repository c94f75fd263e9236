# ==============================================================================
# tracks.tcl             routing tracks on the cells' grid
# ==============================================================================

# The platform's tracks miss the cell pins' grid, so the lower layers take
# the site width across and a 0.42 um pitch upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 wires are 1.64 um wide at 1.64 um spacing, so neighbouring
# tracks at the technology's pitch of 2.28 um cannot both carry a wire.
# Global routing then counted 44 % more capacity than detailed routing
# could use, and the partition stalled at about 320 markers over its
# capture SRAM. The tracks stand at width plus spacing.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
