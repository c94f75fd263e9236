# ==============================================================================
# eco.tcl                last repairs on the routed and filled database
# ==============================================================================

# Runs as PRE_FINAL_REPORT_TCL, so the final database, netlist, parasitics
# and GDS carry its changes.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# ---------------------------------------------------------------- parasitics of the routed wires
# Sign-off reads the slow corner with 12 % more wire capacitance and the
# fast corner with 12 % less than this extraction. On the extraction alone
# a partition path read +0.04 ns where sign-off read -0.48 ns, because weak
# gates drive long wires there. Each corner therefore gets its own scaled
# copy of the extraction.
proc read_corner_parasitics {} {
  set base [file join $::env(RESULTS_DIR) eco]
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $base.$corner.spef
  }
  read_spef -corner slow $base.slow.spef
  read_spef -corner fast $base.fast.spef
  file delete $base.slow.spef $base.fast.spef
}

define_process_corner -ext_model_index 0 X
read_corner_parasitics

puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

array set before {}
foreach net [signal_nets $block] {
  set before([$net getName]) [net_signature $net]
}

remove_fillers
source $::env(FASTROUTE_TCL)

# ---------------------------------------------------------------- clock buffers over the fanout limit
source [file join [file dirname [info script]] clock_split.tcl]
clock_split

# ---------------------------------------------------------------- electrical limits and slack
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- routing
# Routing only the touched nets stopped in detailed routing: existing
# wires at off-grid pins read as non-orthogonal (DRT-1010), and a moved
# flop's pin found no access point among them (DRT-1231). Every signal
# net is therefore routed again from a new global route.
set touched 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
    incr touched
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $split clock buffers split, $touched nets changed"

global_route
repair_antennas -iterations 3 -ratio_margin 10
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] \
  -droute_end_iter 64 -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] \
    -droute_end_iter 64 -verbose 1
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect

set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  error "eco: $markers routing violations remain"
}

# ---------------------------------------------------------------- result
read_corner_parasitics
puts "eco: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
