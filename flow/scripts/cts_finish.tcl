# ==============================================================================
# cts_finish.tcl         SRAM clock taps and timing repair on the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(SRAM_CLOCK_LEAD)

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

proc arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

proc slew {iterm} {
  get_property [sta::find_pin [$iterm getName]] slew_max_rise
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers on a net, through buffers, toward its driver or its loads
proc registers {net toward} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$toward eq "driver"} {
      set iterm [driver $net]
      set candidates [expr {$iterm eq "" ? {} : [list $iterm]}]
    } else {
      set candidates {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend candidates $iterm
        }
      }
    }
    foreach iterm $candidates {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        set next [expr {$toward eq "driver" ? [$inst findITerm A] : [$inst findITerm X]}]
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- cascaded gates
# Registers behind a cascaded gate are brought to the mean arrival of
# their parent gate's own registers (clock_domains.tcl), ahead of the SRAM
# taps, which follow the registers at each SRAM's pins. CTS_GATE_BALANCE
# is the tolerance in ns; 0 leaves the tree builder's arrivals.
source [file join [file dirname [info script]] clock_domains.tcl]
if {$::env(CTS_GATE_BALANCE) > 0} {
  gate_balance $::env(CTS_DELAY_CELLS) $::env(CTS_GATE_BALANCE)
}

# ---------------------------------------------------------------- SRAM clock taps
# An SRAM's clock pin goes on the net of its own gated clock, before or
# behind the tree's buffers, whose arrival comes closest to SRAM_CLOCK_LEAD
# ahead of the registers at its pins. The early clock gives the read its
# time, and the registers' later clock covers the SRAM's input hold.
foreach {name source} $::sram_clocks {
  set sram [$block findInst $name]
  set root [[[$block findInst [lindex $source 0]] findITerm [lindex $source 1]] getNet]
  set clock_pin [$sram findITerm A_CLK]

  set around {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $iterm eq $clock_pin} {
      continue
    }
    set toward [expr {[$iterm isOutputSignal] ? "loads" : "driver"}]
    foreach register [registers $net $toward] {
      if {$register ni $around} {
        lappend around $register
      }
    }
  }
  set total 0.0
  foreach register $around {
    set total [expr {$total + [arrival [$register findITerm CLK]]}]
  }
  set target [expr {$total / max(1, [llength $around]) - $lead}]

  # Nets of the same gated clock, down through the tree's buffers
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend taps $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # The tree's dummy loads are buffers without an output net.
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }

  # Each tap that keeps its fanout within 8 and drives in time is tried.
  # A slew of 0.2 ns at the slow corner keeps the pin within 150 ps at the
  # typical one.
  # The drivers' arrivals are read before the trials, which leave the
  # estimates of the nets they touched behind.
  set trials {}
  foreach net $taps {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set source [driver $net]
    if {$loads < 8 && ($source eq "" || [arrival $source] < $target + 0.2)} {
      lappend trials $net
    }
  }
  set best ""
  foreach net $trials {
    $clock_pin connect $net
    estimate_parasitics -placement
    set time [arrival $clock_pin]
    set edge [slew $clock_pin]
    $clock_pin disconnect
    set miss [expr {abs($time - $target)}]
    if {$edge < 0.2 && ($best eq "" || $miss < [lindex $best 1])} {
      set best [list $net $miss $time $edge]
    }
  }
  if {$best ne "" && [lindex $best 1] < 0.25} {
    lassign $best net miss time edge
    $clock_pin connect $net
    puts [format "cts: %s on %s, %d registers around at %.3f ns, clock at %.3f ns (target %.3f), slew %.3f ns" \
      $name [$net getName] [llength $around] [expr {$target + $lead}] $time $target $edge]
    continue
  }

  # No tap reaches the pin in time with a clean edge from where it stands,
  # so a buffer beside the pin takes the clock from the tap that suits best.
  set direct $best
  set best ""
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_clock_buffer"]
  set box [$clock_pin getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + ([$box yMin] > [[$block getCoreArea] yMin] + 200 * $dbu ? -8 : 8) * $dbu}]
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block "${name}_clock"]
  $pin_net setSigType CLOCK
  [$buffer findITerm X] connect $pin_net
  $clock_pin connect $pin_net
  set input [$buffer findITerm A]
  foreach net $trials {
    $input connect $net
    estimate_parasitics -placement
    set time [arrival $clock_pin]
    set edge [slew $clock_pin]
    $input disconnect
    set miss [expr {abs($time - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $time $edge]
    }
  }
  if {$best eq ""} {
    set best [list $root 0 0 0]
  }

  # The direct tap stays if the buffer brings the clock no closer.
  if {$direct ne "" && [lindex $direct 1] <= [lindex $best 1]} {
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $pin_net
    lassign $direct net miss time edge
    $clock_pin connect $net
    puts [format "cts: %s on %s, %d registers around at %.3f ns, clock at %.3f ns (target %.3f), slew %.3f ns" \
      $name [$net getName] [llength $around] [expr {$target + $lead}] $time $target $edge]
    continue
  }
  lassign $best net miss time edge
  $input connect $net
  puts [format "cts: %s through a buffer on %s, %d registers around at %.3f ns, clock at %.3f ns (target %.3f), slew %.3f ns" \
    $name [$net getName] [llength $around] [expr {$target + $lead}] $time $target $edge]
}

# ---------------------------------------------------------------- clock buffers within the fanout limit
source [file join [file dirname [info script]] clock_split.tcl]
clock_split

# ---------------------------------------------------------------- far clock pins and port-register skew
source [file join [file dirname [info script]] clock_leaves.tcl]
clock_reach $::env(CTS_LEAF_REACH) $::env(CTS_REACH_CELL) $::env(CTS_REACH_WIRE_CELL)
if {[info exists ::env(CTS_PORT_REGISTERS)]} {
  port_balance $::env(CTS_PORT_REGISTERS) $::env(CTS_PORT_SKEW_TARGET) $::env(CTS_REACH_CELL)
}

# ---------------------------------------------------------------- constraints on the built tree
# at_mean_arrival in the SDC turns the port delays into delays from the
# registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
source [file join [file dirname [info script]] buffer_chains.tcl]
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] buffer_chains.tcl]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
