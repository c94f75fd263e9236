# ==============================================================================
# root_gates.tcl         root clock gates beside the clock pin
# ==============================================================================

# The root gates of ROOT_CLOCK_GATES and the registers that drive their
# enables are moved next to the clock pin after global placement, ahead of
# the tree. Detailed placement then legalizes them where they stand.

# The top's partial blockages over its SRAM bands hold only during global
# placement (strip_bands.tcl).
source [file join [file dirname [info script]] strip_bands.tcl]
strip_bands_release
source [file join [file dirname [info script]] sram_regs.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# The chains were stitched on the first placement. Stitched again on this
# one, with the SRAM registers at their pins, fewer scan hops cross the
# capture SRAM: 143 of 307 nets over it carried a scan input, and detailed
# routing kept 25 shorts there with the SRAM's Metal4 supply pins.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- clock pin
set port [$block findBTerm $::env(ROOT_CLOCK_PORT)]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# ---------------------------------------------------------------- gates and enable registers
# Synthesis may keep an enable register inverted, or repair may buffer its
# output, so the chain back to the register passes buffers and inverters,
# which move along with it.
proc enable_chain {gate} {
  set chain {}
  set net [[$gate findITerm GATE] getNet]
  while {$net ne "NULL"} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return {}
    }
    set master [$source getMaster]
    if {[$master isSequential]} {
      return [linsert $chain 0 $source]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return {}
    }
    set chain [linsert $chain 0 $source]
    set net [[$source findITerm A] getNet]
  }
  return {}
}

set cells {}
foreach name $::env(ROOT_CLOCK_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "root gates: no instance $name"
  }
  lappend cells {*}[enable_chain $gate] $gate
}

# ---------------------------------------------------------------- placement
# One row above the core's south edge, centred on the pin
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set y [expr {[$core yMin] + $row_height}]
foreach inst $cells {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "root gates: %s from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
    [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr x [[$inst getMaster] getWidth]
}

# Cells added after the power grid get their supplies here
global_connect
