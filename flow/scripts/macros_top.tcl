# ==============================================================================
# macros_top.tcl         partition and SRAM placement of the top level
# ==============================================================================

# u_chan0 (west) to u_chan3 (east) stand in a row on the strip, channels of
# CHANNEL_WIDTH apart. u_chan1 and u_chan3 are mirrored (MY), so the ADC
# pins at a partition's east end meet those of its neighbour. The two
# position-history SRAMs sit flush with the south-west and south-east core
# corners, mirrored (MX) so that their pins face north to the strip logic.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set margin  $::env(SIDE_MARGIN)
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [$inst getName]
  } elseif {[$master isBlock]} {
    lappend partitions [$inst getName]
  }
}

# ---------------------------------------------------------------- partitions
# The partitions keep SIDE_MARGIN below the core's north edge, and the strip
# takes the rest.
# The step between partitions is floored to the site grid, because the
# placer snaps each partition to it and a rounded 40 um channel came out at
# 40.32 um.
set partition_height [expr {double([[[$block findInst u_chan0] getMaster] getHeight]) / $dbu}]
set strip_y [expr {$core_y1 - $margin - $partition_height}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set channel [expr {floor($channel / $site_width + 1e-6) * $site_width}]
set x [expr {$core_x0 + $margin}]
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} orient {R0 MY R0 MY} {
  if {[lsearch -exact $partitions $name] < 0} {
    error "macros: partition $name is missing"
  }
  set inst [$block findInst $name]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_macro -macro_name $name -location [list $x $strip_y] -orientation $orient
  puts [format "macros: %s %s at (%.2f, %.2f)" $name $orient $x $strip_y]
  set x [expr {$x + $width + $channel}]
}

# ---------------------------------------------------------------- SRAMs
if {[llength $srams] != 2} {
  error "macros: expected two SRAMs at the top, found [llength $srams]"
}
lassign [lsort -dictionary $srams] west east
set sram_width [expr {double([[[$block findInst $east] getMaster] getWidth]) / $dbu}]
# Flush with the core corners exactly: their pins cannot all meet the
# tracks at any offset, so snapping would only push the east one out.
place_macro -macro_name $west -location [list $core_x0 $core_y0] -orientation MX -exact
place_macro -macro_name $east -location [list [expr {$core_x1 - $sram_width}] $core_y0] -orientation MX -exact
foreach name [list $west $east] {
  set box [[$block findInst $name] getBBox]
  puts [format "macros: %s at (%.2f, %.2f) to (%.2f, %.2f)" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
