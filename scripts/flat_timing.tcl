# ============================================================================
# flat_timing.tcl        both levels linked flat, one corner a session
# ============================================================================

set corner   $::env(CORNER)
set work     $::env(WORK)
set channels {u_chan0 u_chan1 u_chan2 u_chan3}
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# ---------------------------------------------------------------- libraries
# The flow's libraries, which sign-off reads too. Up to R18 this read the
# kit's libs.ref copies, a later revision (0.1.4 against the flow's
# 0.1.3) whose pin capacitance ranges are wider, so that setup saw more
# load and hold less than the flow and sign-off.
set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {$corner eq "slow"} {
  read_liberty $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $library_dir/${sram}_slow_1p08V_125C.lib
} else {
  read_liberty $library_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  # The SRAM has no -40 C view, so its -55 C view stands in.
  read_liberty $library_dir/${sram}_fast_1p32V_m55C.lib
}

# ---------------------------------------------------------------- netlists
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design fireworm_bpm]} {
  fail "fireworm_bpm does not link"
}

foreach channel $channels {
  set cell [get_cells -quiet $channel]
  if {$cell eq "" || [get_property $cell ref_name] ne "bpm_channel"} {
    fail "$channel is not an instance of bpm_channel"
  }
  if {![get_property $cell is_hierarchical]} {
    fail "$channel has no netlist, only a black box"
  }
}

set leaves 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without a Liberty view, first [lindex $unlinked 0]"
}

# ---------------------------------------------------------------- parasitics
read_spef $::env(TOP_SPEF)
foreach channel $channels {
  read_spef -path $channel $::env(CHANNEL_SPEF)
}

# ---------------------------------------------------------------- constraints
# at_mean_arrival takes its reference register from the propagated tree.
set clock_tree_built 1
cd $::env(ROOT)
read_sdc flow/fireworm_bpm.sdc
set_propagated_clock [all_clocks]

# A set_load after read_spef is timed without it until the top's SPEF is
# read again.
read_spef $::env(TOP_SPEF)

# ---------------------------------------------------------------- annotation
report_parasitic_annotation -report_unannotated > $work/unannotated_$corner.txt
set missing 0
set stream [open $work/unannotated_$corner.txt]
# Partially annotated drivers count too: their loads beyond a break in the
# RC network are timed without wire (flat_timing.py, PHYSICAL).
foreach line [split [read $stream] \n] {
  if {![regexp {^ \S} $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr missing
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
  }
}
close $stream
set missing_pct [expr {100.0 * $missing / $leaves}]
puts "FIGURE flat_unannotated_pct_$corner [format %.2f $missing_pct]"
if {$missing_pct > 2.0} {
  fail "$missing loaded drivers of $leaves cells have no parasitics"
}

# ---------------------------------------------------------------- clock
set clock [get_clocks adc_clk]
if {![get_property $clock is_propagated]} {
  fail "adc_clk is not propagated"
}

# ---------------------------------------------------------------- slack
set report $work/paths_$corner.txt
if {$corner eq "slow"} {
  set side max
  set worst [ns [sta::worst_slack_cmd max]]
  set total [ns [sta::total_negative_slack_cmd max]]
  puts "FIGURE flat_setup_wns_ns $worst"
  puts "FIGURE flat_setup_tns_ns $total"
} else {
  set side min
  set worst [ns [sta::worst_slack_cmd min]]
  set total [ns [sta::total_negative_slack_cmd min]]
  puts "FIGURE flat_hold_wns_ns $worst"
  puts "FIGURE flat_hold_tns_ns $total"
}
report_checks -path_delay $side -group_path_count 5 -format end > $report

# ---------------------------------------------------------------- crossing paths
set inward  [get_pins u_chan*/* -filter "direction == input"]
set outward [get_pins u_chan*/* -filter "direction == output"]

set registers [all_registers -clock_pins]
foreach direction {inward outward} {
  set boundary [set $direction]
  set stream [open $report a]
  puts $stream "\n==== $direction across the partition boundary, $side"
  close $stream
  report_checks -path_delay $side -through $boundary -group_path_count 1 -format full_clock_expanded >> $report
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 3000 -endpoint_path_count 1]
  set worst_slack ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }

  # Skew only between registers, since a port's reference pin carries a
  # latency of its own. A clock gate's enable is timed against the gate's
  # own clock pin, which stands ahead of the tree below it by the plan
  # (root and leaf gates at the head of their branch), so its skew is that
  # branch's insertion delay. Those endpoints are counted apart and
  # reported, not judged against the skew target; their slack is in the
  # setup and hold figures above.
  set ends [find_timing_paths -path_delay $side -from $registers -through $boundary -group_path_count 3000 -endpoint_path_count 1]
  set worst_skew 0.0
  set skew_end ""
  set skew_pin ""
  set gate_skew 0.0
  set gate_end ""
  set gate_count 0
  foreach end $ends {
    if {![$end is_check]} continue
    set skew [$end clk_skew]
    set cell [get_property [get_cells -of_objects [$end pin]] ref_name]
    if {[string match *lgcp* $cell]} {
      incr gate_count
      if {abs($skew) > abs($gate_skew)} {
        set gate_skew $skew
        set gate_end [get_full_name [$end pin]]
      }
      continue
    }
    if {abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set skew_end [get_full_name [$end pin]]
      set skew_pin [$end pin]
    }
  }
  if {$skew_pin eq ""} {
    fail "no register-to-register path crosses the boundary $direction"
  }
  if {$worst_slack eq ""} {
    fail "no timed path crosses the boundary $direction"
  }
  if {$skew_pin ne ""} {
    set stream [open $report a]
    puts $stream "\n==== worst skew $direction, $side"
    close $stream
    report_checks -path_delay $side -from $registers -through $boundary -to $skew_pin -format full_clock_expanded >> $report
  }
  puts "FIGURE flat_${direction}_${side}_slack_ns [ns $worst_slack]"
  puts "FIGURE flat_${direction}_skew_${corner}_ns [ns $worst_skew]"
  puts "FIGURE flat_${direction}_gate_enable_skew_${corner}_ns [ns $gate_skew]"
  puts "crossing $direction: [llength $ends] endpoints, worst skew at $skew_end; $gate_count clock-gate enables, worst skew at $gate_end"
}

# ---------------------------------------------------------------- latency spread
# The latency of a register is midway between its early and late arrival,
# as the port budgets count it. SRAM clock pins are left out.
set latencies [dict get [::clock_arrival::latencies [list $sram]] adc_clk]
set levels {}
dict for {pin corners} $latencies {
  set name [get_full_name $pin]
  set level top
  if {[regexp {^(u_chan\d)/} $name -> channel]} {
    set level $channel
  }
  foreach time [dict values $corners] {
    dict lappend levels $level $time
    dict lappend levels all $time
  }
}
if {![dict exists $levels all]} {
  fail "adc_clk reaches no register"
}
foreach level [concat top $channels all] {
  if {![dict exists $levels $level]} {
    fail "adc_clk reaches no register of $level"
  }
  set times [dict get $levels $level]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "latency %-8s %6d registers  %s .. %s ns  spread %s ns" $level [llength $times] [ns $earliest] [ns $latest] [ns [expr {$latest - $earliest}]]]
}
puts "FIGURE hierarchy_latency_spread_${corner}_ns [ns [expr {$latest - $earliest}]]"

puts "flat_timing: $corner done"
