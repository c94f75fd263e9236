# ==============================================================================
# antenna_diodes.tcl     antenna diodes on the nets that cross a hardened edge
# ==============================================================================

# The flow's antenna check sees neither the metal nor the gates inside a
# hardened block: the partition's abstract carries no antenna areas, and
# an SRAM's LEF gives its own wire only as a ratio. A net that crosses such
# an edge is judged in the GDS with both sides' metal, and a driver or a
# diode counts there only from the metal that joins it to the gate. Each
# level is hardened in turn (the partition for the top, the top for the
# chip), so its own ports are such edges too.
#
# A diode is wanted
#   - beside each input pin of an SRAM and each signal pin of a partition,
#     just outside the macro on the side of the pin, and
#   - beside each standard-cell input on a net that reaches a port of this
#     level or a pin of a partition or an SRAM,
# so that the router joins gate and diode on the lowest metal, whatever
# route the rest of the net takes. The diode at a partition's output pin
# covers the wire behind the pin: the partition's port buffer may stand a
# millimetre inside, its Metal2 run to the pin joined to the buffer's
# diffusion only through Metal3, and a top gate that the router joins to
# the pin on Metal2 sees that run whole. Without it, the strict deck marked
# four top gates on such nets at 244 to 533 on Metal2 (run R23a, its
# routed top before the ECO), each with its own diode beside it. A net driven by a tie cell is left out:
# each tied pin has a tie cell of its own (repair_tie_fanout), which the
# placer draws to the pin, and its diffusion serves.
#
# Each diode carries the name of the pin that it serves (property
# antenna_site), since legalization moves some of them far: up to 37 um at
# the partition's SRAM pins, where the rows below the pins are full of the
# SRAMs' registers. A site counts as served by its own diode, or by a
# diode of antenna repair on its net within 5 um. antenna_diode_spread
# reports how far the diodes stand from their sites.
#
# antenna_diodes_add runs before global routing (antenna_cells.tcl) and
# again in each ECO round (eco.tcl), since the repairs after global routing
# and the ECO put new buffers and delay cells on such nets. The caller
# legalizes.

set ::antenna_diode_master sg13g2_antennanp

proc antenna_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc antenna_net_wanted {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The diode's place outside the macro, on the side nearest the pin and
# beyond the rows that the macro halo (MACRO_PLACE_HALO, x and y) cuts
proc antenna_beside_pin {inst iterm master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo {4.8 7.56}
  if {[info exists ::env(MACRO_PLACE_HALO)]} {
    set halo $::env(MACRO_PLACE_HALO)
  }
  set gap_x [expr {round(([lindex $halo 0] + 0.5) * $dbu)}]
  set gap_y [expr {round(([lindex $halo end] + 0.5) * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap_y - $height}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap_y}]] \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap_x - $width}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap_x}] $py]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  return [list $x $y]
}

# Every site that wants a diode, as {net x y key}, in database units; the
# key names the pin that the diode stands beside
proc antenna_diode_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::antenna_diode_master]
  if {$master eq "NULL"} {
    error "antenna: no master $::antenna_diode_master"
  }
  set sites {}
  set edge_nets [dict create]

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[antenna_net_wanted $net]} {
      dict set edge_nets [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set partition [expr {![string match RM_IHPSG13_* [[$inst getMaster] getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![antenna_net_wanted $net]} {
        continue
      }
      dict set edge_nets [$net getName] $net
      if {[$iterm isInputSignal] || ($partition && [$iterm isOutputSignal])} {
        lassign [antenna_beside_pin $inst $iterm $master] x y
        lappend sites [list $net $x $y [$iterm getName]]
      }
    }
  }
  dict for {name net} $edge_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [antenna_is_diode $inst] || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend sites [list $net $x $y [$iterm getName]]
    }
  }
  return $sites
}

# The diode that serves a site: one on the site's net that carries the
# site's key (property antenna_site), else one without a key (antenna
# repair's) within 5 um of the site, else NULL
proc antenna_site_diode {net x y key} {
  set near [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set found NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![antenna_is_diode $inst]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst antenna_site]
    if {$property ne "NULL"} {
      if {[$property getValue] eq $key} {
        return $inst
      }
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $near} {
      set found $inst
    }
  }
  return $found
}

# Adds a diode named PREFIX_N at each site that no diode serves, and
# returns the number added.
proc antenna_diodes_add {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode_master]
  if {$master eq "NULL"} {
    error "antenna: no master $::antenna_diode_master"
  }
  set core [$block getCoreArea]
  set x_max [expr {[$core xMax] - [$master getWidth]}]
  set y_max [expr {[$core yMax] - [$master getHeight]}]

  set sites [antenna_diode_sites]
  set added 0
  set served 0
  set index 0
  foreach site $sites {
    lassign $site net x y key
    if {[antenna_site_diode $net $x $y $key] ne "NULL"} {
      incr served
      continue
    }
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    $inst setLocation [expr {max([$core xMin], min($x, $x_max))}] \
      [expr {max([$core yMin], min($y, $y_max))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst antenna_site $key
    incr added
  }
  puts "antenna: [llength $sites] sites on nets across a hardened edge, $served served already, $added diodes added ($prefix)"
  return $added
}

# How far each site's diode stands from it, after legalization
proc antenna_diode_spread {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bins {5 10 20 40}
  set counts {0 0 0 0 0 0}
  set worst 0.0
  foreach site [antenna_diode_sites] {
    lassign $site net x y key
    set inst [antenna_site_diode $net $x $y $key]
    if {$inst eq "NULL"} {
      lset counts 5 [expr {[lindex $counts 5] + 1}]
      continue
    }
    lassign [$inst getLocation] dx dy
    set d [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    set bin 0
    while {$bin < 4 && $d > [lindex $bins $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
    set worst [expr {max($worst, $d)}]
  }
  puts [format "antenna: sites by distance to their diode: %d within 5 um, %d within 10, %d within 20, %d within 40, %d farther, %d without; farthest %.1f um" \
    {*}$counts $worst]
  return [lindex $counts 5]
}
