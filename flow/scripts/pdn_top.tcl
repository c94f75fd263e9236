# ==============================================================================
# pdn_top.tcl            power grid of the top level
# ==============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# TopMetal2 straps run east to west over the whole die and are the top's
# supply pins. TopMetal1 trunks stand in the side margins and in the
# channels between the partitions, and in the strip they form the mesh
# with the Metal1 rails and the Metal5 straps. The trunk pitch divides the
# partition pitch, so a pair lands centred in every margin and channel,
# and it is the largest such pitch up to 120 um that lies on the
# manufacturing grid. Over the partitions the trunks stop at the
# partitions' own TopMetal1.
#
# Pitch and offset come from the placed partitions, not from CHANNEL_WIDTH:
# macros_top.tcl floors the channel to the site grid (39.84 um). Up to R11
# the offset was taken to a trunk's edge where pdngen reads its centre
# line, so each pair stood 7 um west of its channel's middle and its VSS
# trunk ran 3 um over the partition's edge; in R10 and R11 a Metal1 rail
# piece at a channel mouth was left without a trunk and floated (PSM-0069).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set partition_x {}
set partition_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set partition_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    lappend partition_x [[$inst getBBox] xMin]
  }
}
set partition_x [lsort -integer $partition_x]
if {[llength $partition_x] < 2} {
  error "pdn_top: expected the four partitions placed, found [llength $partition_x]"
}
set partition_pitch [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]
for {set i 2} {$i < [llength $partition_x]} {incr i} {
  if {[lindex $partition_x $i] - [lindex $partition_x [expr {$i - 1}]] != $partition_pitch} {
    error "pdn_top: the partitions do not stand at one pitch"
  }
}
# The top-level analysis sees each partition as one terminal, so the
# trunks carry the strip's current from the north taps alone. Pairs of
# 8 um left the strip at 1.67 % of static drop (runs/r08_strip_bands.rst);
# pairs of 14 um take 32 of every channel's 39.84 um.
set trunk_width   14.0
set trunk_spacing 4.0
set channel [expr {double($partition_pitch) / $dbu - $partition_width}]
set partition_pitch [expr {round(double($partition_pitch) / $dbu * 1000)}]
set divisor [expr {int(ceil($partition_pitch / 120000.0))}]
while {($partition_pitch % ($divisor * 5)) != 0} {
  incr divisor
}
set trunk_pitch [expr {$partition_pitch / $divisor / 1000.0}]
# A pair centred in the first channel, counted from the core's west edge
# and brought back within one trunk pitch of it. pdngen takes the offset
# to the first stripe's centre line: an offset to its edge had left every
# pair 7 um west of the middle, its VSS trunk 3 um over the partition.
set first_channel [expr {double([lindex $partition_x 0] - [$core xMin]) / $dbu + $partition_width}]
set trunk_offset [expr {$first_channel + ($channel - 2 * $trunk_width - $trunk_spacing) / 2.0 + $trunk_width / 2.0}]
set trunk_offset [expr {fmod($trunk_offset, $trunk_pitch)}]
set trunk_offset [expr {round($trunk_offset * 200) / 200.0}]
puts [format "pdn_top: channel %.2f um, trunk pitch %.3f um, offset %.3f um" $channel $trunk_pitch $trunk_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
  -pitch $trunk_pitch -offset $trunk_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 100.0 -offset 20.0

# Metal5 straps cross the strip only, midway between two rails as in the
# partition, so that the rails keep their via stacks to TopMetal1.
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set strip_height [expr {double($strip_top - [$core yMin]) / $dbu}]
set strip_straps [expr {int(($strip_height - 5.0) / 75.6) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width 1.20 -spacing 2.58 -pitch 75.60 -offset 1.29 \
  -number_of_straps $strip_straps

# Full-width stacks under the 14 um trunks blocked Metal2 and Metal3 over
# each rail, and detailed routing stalled on shorts to the supplies there
# (runs/r10_top_route.rst). Ten columns keep the stacks near 4 um wide on
# Metal2 to Metal4, which still carry a rail's current with ample margin.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- partitions
# Their supply pins are the partitions' TopMetal1 straps, which the
# TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells bpm_channel -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAMs
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 22.68 -offset 5.67

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
