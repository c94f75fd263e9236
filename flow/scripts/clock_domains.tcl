# ==============================================================================
# clock_domains.tcl      clock-gate domains: register arrivals per gate
# ==============================================================================

# A gate's domain is what its output reaches through clock buffers and
# delay cells: registers, SRAM clock pins and further gates. A gate below
# another gate's domain is cascaded, and that gate is its parent.

proc domain_is_gate {master} {
  string match sg13g2_*lgcp_* [$master getName]
}

proc domain_is_repeater {master} {
  set name [$master getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc domain_output {inst} {
  set master [$inst getMaster]
  if {[domain_is_gate $master]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm X]
}

# Walks the clock net $net down through repeaters. Returns a dict with
# registers (clock pins), gates (instances) and repeaters (instances).
proc domain_walk {net} {
  set registers {}
  set gates {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[domain_is_gate $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        }
      } elseif {[domain_is_repeater $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend repeaters $inst
          lappend nets $output
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  dict create registers $registers gates $gates repeaters $repeaters
}

proc domain_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

# The gate that drives $gate's clock pin, through repeaters, or "" for a
# gate on the free-running tree.
proc domain_parent {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[domain_is_gate [$driver getMaster]]} {
      return $driver
    }
    if {![domain_is_repeater [$driver getMaster]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# One row a clock gate: parent, register count and arrivals (ns, slow
# corner as loaded), and the gate's own clock-pin arrival.
proc domain_table {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {![domain_is_gate [$inst getMaster]]} {
      continue
    }
    set output [[domain_output $inst] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set walk [domain_walk $output]
    set times {}
    foreach iterm [dict get $walk registers] {
      lappend times [domain_arrival $iterm]
    }
    set parent [domain_parent $inst]
    set row [dict create gate [$inst getName] parent [expr {$parent eq "" ? "" : [$parent getName]}] \
      registers [llength $times] gates [llength [dict get $walk gates]] \
      clock [domain_arrival [$inst findITerm CLK]]]
    if {[llength $times]} {
      set sum 0.0
      foreach time $times {
        set sum [expr {$sum + $time}]
      }
      dict set row min [tcl::mathfunc::min {*}$times]
      dict set row mean [expr {$sum / [llength $times]}]
      dict set row max [tcl::mathfunc::max {*}$times]
    }
    lappend rows $row
  }
  return $rows
}

proc domain_report {file} {
  set channel [open $file w]
  puts $channel [format "%-44s %-36s %6s %5s %7s %7s %7s %7s" gate parent regs gates clock min mean max]
  foreach row [domain_table] {
    if {[dict exists $row mean]} {
      set times [format "%7.3f %7.3f %7.3f" [dict get $row min] [dict get $row mean] [dict get $row max]]
    } else {
      set times [format "%7s %7s %7s" - - -]
    }
    puts $channel [format "%-44s %-36s %6d %5d %7.3f %s" [dict get $row gate] \
      [expr {[dict get $row parent] eq "" ? "-" : [dict get $row parent]}] \
      [dict get $row registers] [dict get $row gates] [dict get $row clock] $times]
  }
  close $channel
}

# ---------------------------------------------------------------- cascaded gates against their parent
# The tree builder treats a cascaded gate's clock pin as one sink of its
# parent's tree and balances it with the parent's registers, so the
# registers behind the gate come one gate and one subtree earlier than
# their neighbours (at the top of f96e4d2, u_magnitude/u_mag_gate's
# registers at 3.53 ns against 4.00 ns for the registers of u_position_gate
# that feed them, the worst setup path, runs/r16_views.rst). A cascaded
# gate whose registers' mean arrival lies more than $tolerance ns before
# that of its parent's own registers gets delay cells ahead of its clock
# pin. A delay ahead of a gate moves its registers and those of its parent
# alike when it sits ahead of the parent, so each gate is judged on its
# own, and all gates are treated in passes with one estimate each, since
# an estimate takes tens of seconds at the top. In each pass an early gate
# gets the slowest of $cells whose delay, as measured in the passes
# before, fits its shortfall; a gate that overshoots has its last cell
# made one step faster, or taken out. A gate whose registers come late is
# left, since the tree cannot be shortened here, and listed.
proc domain_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [domain_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

proc gate_balance {cells tolerance {passes 6}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Delay of each cell at the slow corner, first from a typical load and
  # then the mean of what the inserted cells show.
  set delay [dict create]
  foreach master $cells guess {0.60 0.35 0.12 0.09} {
    dict set delay $master $guess
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![domain_is_gate [$inst getMaster]]} {
      continue
    }
    set parent [domain_parent $inst]
    if {$parent eq ""} {
      continue
    }
    set own [dict get [domain_walk [[domain_output $inst] getNet]] registers]
    set beside [dict get [domain_walk [[domain_output $parent] getNet]] registers]
    if {[llength $own] && [llength $beside]} {
      lappend gates [list $inst $parent $own $beside]
    }
  }
  set inserted [dict create]
  set first [dict create]
  estimate_parasitics -placement
  for {set pass 0} {$pass < $passes} {incr pass} {
    # Measured delays of the cells in place
    set sums [dict create]
    dict for {name cells_in} $inserted {
      foreach cell $cells_in {
        set master [[$cell getMaster] getName]
        set d [expr {[domain_arrival [$cell findITerm X]] - [domain_arrival [$cell findITerm A]]}]
        dict lappend sums $master $d
      }
    }
    dict for {master list} $sums {
      dict set delay $master [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$list]] / [llength $list]}]
    }
    set changes 0
    set early 0
    set late 0
    foreach entry $gates {
      lassign $entry gate parent own beside
      set name [$gate getName]
      set error [expr {[domain_mean $beside] - [domain_mean $own]}]
      if {$pass == 0} {
        dict set first $name $error
      }
      set cells_in [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : {}}]
      if {$error > $tolerance} {
        incr early
        set choice ""
        foreach master $cells {
          if {[dict get $delay $master] <= $error + $tolerance} {
            set choice $master
            break
          }
        }
        if {$choice eq ""} {
          continue
        }
        set pin [$gate findITerm CLK]
        set feed [$pin getNet]
        set index [llength $cells_in]
        set stem "[string map {/ _ \\ {} \[ _ \] _} $name]_skew$index"
        set net [odb::dbNet_create $block "${stem}_net"]
        $net setSigType CLOCK
        set cell [odb::dbInst_create $block [$db findMaster $choice] $stem]
        $pin disconnect
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $pin connect $net
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        dict lappend inserted $name $cell
        incr changes
      } elseif {$error < -$tolerance && [llength $cells_in]} {
        incr late
        # The last cell, the one next to the gate, becomes one step faster
        # or goes.
        set cell [lindex $cells_in end]
        set at [lsearch $cells [[$cell getMaster] getName]]
        if {$at + 1 < [llength $cells]} {
          $cell swapMaster [$db findMaster [lindex $cells [expr {$at + 1}]]]
        } else {
          set pin [$gate findITerm CLK]
          set feed [[$cell findITerm A] getNet]
          set net [[$cell findITerm X] getNet]
          $pin disconnect
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
          $pin connect $feed
          dict set inserted $name [lrange $cells_in 0 end-1]
        }
        incr changes
      } elseif {$error < -$tolerance} {
        incr late
      }
    }
    puts [format "gate_balance: pass %d, %d cascaded gates, %d early and %d late by more than %.3f ns, %d changes" \
      $pass [llength $gates] $early $late $tolerance $changes]
    if {!$changes} {
      break
    }
    estimate_parasitics -placement
  }
  set added 0
  foreach entry $gates {
    lassign $entry gate parent own beside
    set name [$gate getName]
    set count [expr {[dict exists $inserted $name] ? [llength [dict get $inserted $name]] : 0}]
    incr added $count
    set error [expr {[domain_mean $beside] - [domain_mean $own]}]
    if {$count || abs($error) > $tolerance} {
      puts [format "gate_balance: %s, %d registers %+.3f ns against %d of %s, now %+.3f ns with %d cells" \
        $name [llength $own] [expr {-[dict get $first $name]}] [llength $beside] [$parent getName] [expr {-$error}] $count]
    }
  }
  puts "gate_balance: [llength $gates] cascaded gates, $added cells added"
}
