# ==============================================================================
# clock_leaves.tcl       far clock sinks and port-register skew after the tree
# ==============================================================================

# One buffer on clock net $net, placed at the middle of $iterms or at
# $at (x y in database units), takes those loads over. Returns the buffer.
proc clock_leaf_buffer {net iterms cell prefix {at {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"
         || [$block findNet "${prefix}_net_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
  set output [odb::dbNet_create $block "${prefix}_net_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $output
  }
  set count [llength $iterms]
  if {[llength $at]} {
    $buffer setLocation {*}$at
  } else {
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ---------------------------------------------------------------- far sinks
# The tree builder left leaf nets of the top that run over a millimetre
# from their buffer to a lone register (clknet_3_6_1_poshist_clk_regs
# reached u_pos_hist/ptr[1] 1,392 um away, 416 ps of clock-pin slew at
# typical against 150, runs/r10_top_route.rst). Register and gate clock
# pins (not an SRAM's, whose tap is chosen for its slew in cts_finish.tcl,
# and whose pin row a buffer crowded: 36 Metal4 shorts with the SRAM's
# supply pins at the history SRAM's data pins in a first R11 partition
# route) more than $reach um from their net's driver get a buffer of their
# own at their middle, one for each group of such pins within half that
# distance of each other; the long wire then ends at a buffer input, whose
# slew limit is the cell's. A second buffer beside the driver takes the
# long wire, so that the driver's near loads keep a short net: with buf_8
# trees, near registers on a net that also carried an 800 um wire read
# 0.27 ns of slew at the slow corner.
proc clock_reach {reach cell wire_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set inserted 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $limit} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] distance sx sy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink distance x y iterm
        if {abs($x - $sx) + abs($y - $sy) <= $limit / 2 && [llength $group] < 8} {
          lappend group $iterm
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set buffer [clock_leaf_buffer $net $group $cell clkreach]
      clock_leaf_buffer $net [list [$buffer findITerm A]] $wire_cell clkreach [list $dx $dy]
      incr inserted 2
      puts [format "clock_reach: %s on %s takes %d pins, the farthest %.0f um from %s" \
        [$buffer getName] [$net getName] [llength $group] [expr {double($distance) / $dbu}] \
        [[$driver getInst] getName]]
    }
  }
  puts "clock_reach: $inserted buffers for far clock pins"
}

# ---------------------------------------------------------------- port registers
# Registers next to the ports named by $patterns: the first register from
# each input and the last before each output.
proc port_registers {patterns} {
  set registers {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set pins [sta::get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [sta::get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]
            && [$inst findITerm CLK] ne "NULL" && $inst ni $registers} {
          lappend registers $inst
        }
      }
    }
  }
  return $registers
}

# The tree builder balances gated branches coarsely: the 34 registers of
# the turn-by-turn stream behind their own gate came 0.51 ns before the
# mean of the 147 ADC port registers, over sign-off's port-skew limit of
# 0.5 ns (runs/r10_top_route.rst). Registers more than $target before the
# mean get one more buffer level on their leaf net per pass, until each is
# within $target or six passes are done. Registers late against the mean
# are left, since the tree cannot be shortened here.
proc port_balance {patterns target cell} {
  set registers [port_registers $patterns]
  if {![llength $registers]} {
    error "port_balance: no registers next to ports $patterns"
  }
  set added 0
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set total 0.0
    set times {}
    foreach register $registers {
      set time [get_property [sta::find_pin [[$register findITerm CLK] getName]] arrival_max_rise]
      lappend times $time
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $registers]}]
    set early [dict create]
    foreach register $registers time $times {
      if {$time < $mean - $target} {
        set clock_pin [$register findITerm CLK]
        dict lappend early [[$clock_pin getNet] getName] $clock_pin
      }
    }
    puts [format "port_balance: pass %d, %d registers, mean clock arrival %.3f ns, spread %.3f to %.3f ns, %d nets early" \
      $pass [llength $registers] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$times] - $mean}] [dict size $early]]
    if {![dict size $early]} {
      break
    }
    set block [ord::get_db_block]
    dict for {name pins} $early {
      clock_leaf_buffer [$block findNet $name] $pins $cell clkport
      incr added
    }
  }
  puts "port_balance: $added buffers"
}
