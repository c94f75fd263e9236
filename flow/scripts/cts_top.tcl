# ==============================================================================
# cts_top.tcl            low-power delay chains, then the common finish
# ==============================================================================

# The tree builder matches the top's branches to the partitions' insertion
# delay with chains of its own buffers (112 buf_8 ahead of the root gates
# in R13a). They run in every mode and drew 1.47 mW of the idle power.
# Each chain ahead of the clock gates is rebuilt to the same arrival from
# cells that give more delay for their power (CTS_DELAY_CELLS, slowest
# first). Only the last cell of a chain, which drives its loads, stays.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

proc chain_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ---------------------------------------------------------------- always-on clock buffers
# Buffers reached from the clock ports without passing a clock gate
set always_on [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [chain_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ![dict exists $always_on [$inst getName]]} {
      dict set always_on [$inst getName] $inst
      lappend nets $output
    }
  }
}

# ---------------------------------------------------------------- chains
# A chain cell drives exactly one load, the next delay buffer.
proc chain_next {inst always_on} {
  set loads [chain_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![string match *delaybuf* [$next getName]] || ![dict exists $always_on [$next getName]]} {
    return ""
  }
  return $next
}

set has_previous [dict create]
dict for {name inst} $always_on {
  if {[string match *delaybuf* $name]} {
    set next [chain_next $inst $always_on]
    if {$next ne ""} {
      dict set has_previous [$next getName] 1
    }
  }
}
set chains {}
dict for {name inst} $always_on {
  if {![string match *delaybuf* $name] || [dict exists $has_previous $name]} {
    continue
  }
  set chain [list $inst]
  while {[set next [chain_next [lindex $chain end] $always_on]] ne ""} {
    lappend chain $next
  }
  if {[llength $chain] > 1} {
    lappend chains $chain
  }
}

# ---------------------------------------------------------------- rebuild
set cells     $::env(CTS_DELAY_CELLS)
set tolerance $::env(CTS_DELAY_TOLERANCE)
set removed 0
set added 0
set worst 0.0
foreach chain $chains {
  set last  [lindex $chain end]
  set pin   [$last findITerm A]
  set first [lindex $chain 0]
  set input [[$first findITerm A] getNet]
  set target [chain_arrival $pin]
  set stem [$first getName]

  $pin disconnect
  foreach inst [lrange $chain 0 end-1] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  $pin connect $input
  lassign [$last getLocation] x y

  # The slowest cell that does not overshoot goes in ahead of the last
  # cell, and the cell just placed takes whichever candidate lands
  # closest once nothing fits.
  set index 0
  while {1} {
    estimate_parasitics -placement
    set need [expr {$target - [chain_arrival $pin]}]
    if {$need <= $tolerance} {
      break
    }
    set name "${stem}_low$index"
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] $name]
    set feed [$pin getNet]
    $pin disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $delayed
    $pin connect $delayed
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr added
    incr index

    set best ""
    foreach master $cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {$target - [chain_arrival $pin]}]
      if {$error >= -$tolerance} {
        set best [list $master $error]
        break
      }
      if {$best eq "" || abs($error) < abs([lindex $best 1])} {
        set best [list $master $error]
      }
    }
    # A cell that overshoots by more than the delay it was meant to add
    # comes out again.
    if {abs([lindex $best 1]) >= $need} {
      $pin disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delayed
      $pin connect $feed
      incr added -1
      incr index -1
      break
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 1] < -$tolerance} {
      break
    }
  }
  estimate_parasitics -placement
  set error [expr {[chain_arrival $pin] - $target}]
  set worst [expr {max($worst, abs($error))}]
  puts [format "cts_top: %s, %d cells, rebuilt with %d, arrival %.3f ns, off by %+.3f ns" \
    [$last getName] [llength $chain] $index $target $error]
}
puts [format "cts_top: %d chains, %d delay buffers removed, %d cells added, worst arrival change %.3f ns" \
  [llength $chains] $removed $added $worst]

source [file join [file dirname [info script]] cts_finish.tcl]
