# ==============================================================================
# flow_check.tcl         placed design against the floorplan and scan targets
# ==============================================================================

# Runs inside ORFS (make run) on the database CHECK_STAGE of one level. It
# checks utilization, die aspect, channels, keep-outs, pin sides and order,
# macro orientation, clock-gate test enables, scan chains and routing
# layers, and exits 1 on any miss.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set flow_dir [file dirname [file dirname $::env(PIN_ORDER_FILE)]]/flow
source $flow_dir/scripts/pin_order.tcl

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Nets reached from a net through buffers and delay cells, which port
# buffering, repair and hold repair add on long nets and chain hops.
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# ---------------------------------------------------------------- instances by kind
set srams {}
set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    lappend partitions $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- utilization
# A partition counts over its core, the top over its core less the
# partition outlines.
set placeable [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $partitions {
  set box [$inst getBBox]
  set placeable [expr {$placeable - [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / $placeable}]
set target $::env(TARGET_UTILIZATION)
puts [format "utilization: %.1f %% (target %s %%)" $utilization $target]
if {abs($utilization - $target) > 4.0} {
  fail [format "utilization %.1f %% is more than 4 points from %s %%" $utilization $target]
}

# ---------------------------------------------------------------- macro orientation
# A partition's SRAMs face their pins south (R0), to the logic below them.
# The top's SRAMs sit on the south edge and face their pins north (MX), to
# the strip. At the top, u_chan1 and u_chan3 are mirrored (MY) and the other
# partitions are R0.
set sram_orient [expr {$level eq "fireworm_bpm" ? "MX" : "R0"}]
foreach inst $srams {
  if {[$inst getOrient] ne $sram_orient} {
    fail "SRAM [$inst getName] is [$inst getOrient], not $sram_orient"
  }
}
if {$level eq "fireworm_bpm"} {
  foreach {name orient} {u_chan0 R0 u_chan1 MY u_chan2 R0 u_chan3 MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name is missing"
    } elseif {[$inst getOrient] ne $orient} {
      fail "partition $name is [$inst getOrient], not $orient"
    }
  }
}

# ---------------------------------------------------------------- keep-outs
# No standard cell lies within the SRAM halo (4.8 um across, 7.56 um up and
# down) or, at the top, inside a partition or a channel between partitions.
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - 4.8 * $dbu}] [expr {[$box yMin] - 7.56 * $dbu}] \
    [expr {[$box xMax] + 4.8 * $dbu}] [expr {[$box yMax] + 7.56 * $dbu}]]
}
if {[llength $partitions]} {
  set x0 {}
  set x1 {}
  set y0 {}
  set y1 {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
    lappend y0 [$box yMin]
    lappend y1 [$box yMax]
  }
  lappend keepouts [list "partition row" [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
    [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}
proc overlaps {box keepout} {
  lassign $keepout name kx0 ky0 kx1 ky1
  expr {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]}
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      fail "row [$row getName] reaches into the keep-out of [lindex $keepout 0]"
    }
  }
}

# Cells are judged once they are legalized
set intruders 0
if {![string match 3_3* $::env(CHECK_STAGE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach keepout $keepouts {
      if {[overlaps [$inst getBBox] $keepout]} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] lies in the keep-out of [lindex $keepout 0]"
        }
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in keep-outs in all"
}

# ---------------------------------------------------------------- die aspect and channels
# The top is a rectangle of about 1.7 to 1, long side south, and the plain
# channels between partitions are at most 40 um wide.
if {$level eq "fireworm_bpm"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "die: %.2f x %.2f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
  if {$aspect < 1.6 || $aspect > 1.8} {
    fail [format "die aspect %.2f is outside 1.6 to 1.8" $aspect]
  }
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set gap [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
    puts [format "channel %d: %.2f um" $index $gap]
    if {$gap > 40.0 || $gap < 0.0} {
      fail [format "channel %d is %.2f um wide (0 to 40 um)" $index $gap]
    }
  }
  if {[llength $boxes] != 4} {
    fail "[llength $boxes] partitions placed, not 4"
  }
}

# ---------------------------------------------------------------- pins
# Every signal pin is on the south edge, in the order of the pin-order file.
# At the top they lie between the two SRAMs.
set order [read_pin_order $::env(PIN_ORDER_FILE) $level]
set span_x0 [$die xMin]
set span_x1 [$die xMax]
if {$level eq "fireworm_bpm" && [llength $srams] == 2} {
  set edges {}
  foreach inst $srams {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  set edges [lsort -integer $edges]
  set span_x0 [lindex $edges 1]
  set span_x1 [lindex $edges 2]
}
set previous -1
foreach name $order {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    fail "pin $name is not on the south edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $previous} {
    fail "pin $name is out of the pin order"
  }
  if {$x < $span_x0 || $x > $span_x1} {
    fail "pin $name lies outside its span on the south edge"
  }
  set previous $x
}

# ---------------------------------------------------------------- clock gates
set test_nets [buffered [[$block findBTerm test_mode] getNet]]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_lgcp_1"} {
    fail "clock gate [$inst getName] has no test enable"
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
    if {[[$inst findITerm SCE] getNet] ni $test_nets} {
      fail "clock gate [$inst getName] has its test enable off test_mode"
    }
  }
}
puts "clock gates: $gates with the test enable on test_mode"

# ---------------------------------------------------------------- scan chains
# Each chain runs from scan_in[k] through scan flops to scan_out[k].
if {$level eq "fireworm_bpm"} {
  set chains {16 17 18 19 20}
} else {
  set chains {0 1 2 3}
}
set scan_enables [buffered [[$block findBTerm scan_en] getNet]]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] ni $scan_enables} {
      fail "scan flop [$inst getName] has its scan enable off scan_en"
    }
  }
}
set stitched 0
foreach bit $chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set end [$block findBTerm "scan_out\[$bit\]"]
  set length 0
  set done 0
  while {$net ne "NULL" && !$done && $length <= $scan_flops} {
    set next "NULL"
    foreach branch [buffered $net] {
      if {$length > 0 && [$end getNet] eq $branch} {
        set done 1
      }
      foreach iterm [$branch getITerms] {
        if {$next eq "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
          set next [[[$iterm getInst] findITerm Q] getNet]
        }
      }
    }
    if {!$done} {
      if {$next ne "NULL"} {
        incr length
      }
      set net $next
    }
  }
  if {!$done} {
    fail "scan chain $bit is broken after $length flops"
  } else {
    puts "scan chain $bit: $length flops"
    incr stitched $length
  }
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are in chains"
}

# ---------------------------------------------------------------- routing layers
# Signals end on TopMetal1 at both levels, and TopMetal2 carries only power.
if {$::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not TopMetal1"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "signal net [$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        fail "signal pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$level eq "bpm_channel"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          fail "the partition has a TopMetal2 shape on [$net getName]"
          break
        }
      }
    }
  }
}

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
  puts "flow_check: [llength $failures] failures"
  exit 1
}
puts "flow_check: PASS"
