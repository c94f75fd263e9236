# ==============================================================================
# eco_extract.tcl        corner-scaled parasitics and slack of a routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(ECO_EXTRACT_DB)
load_design $design.odb $design.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics of each corner
# Sign-off reads the slow corner with 12 % more wire capacitance and the
# fast corner with 12 % less than the kit's extraction (corner_rc.tcl).
#
# Extraction rewrites the wire of every net in tree order. A path that then
# turns into a truncated pin jog is read by detailed_route as one diagonal
# segment (DRT-1010), which on the partition hit 356 nets at the SRAM pins
# and the bottom ports. Extraction therefore runs in a session of its own
# and never writes the database.
set prefix [file join $::env(RESULTS_DIR) $::env(ECO_EXTRACT_NAME)]
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $prefix.$corner.spef
  read_spef -corner $corner $prefix.$corner.spef
}
file delete $::env(DESIGN_NAME).totCap

# ---------------------------------------------------------------- slack
set rows [list [format "%-6s %-6s %9s %9s" corner check "WNS (ns)" "TNS (ns)"]]
foreach corner {slow fast} {
  foreach {check limit} {setup -max hold -min} {
    set wns [sta::worst_slack $limit -scene $corner]
    set tns [sta::total_negative_slack $limit -scene $corner]
    lappend rows [format "%-6s %-6s %9.3f %9.3f" $corner $check $wns $tns]
  }
}
set channel [open $prefix.slack w]
puts $channel [join $rows "\n"]
close $channel

# Pins over their slew and capacitance limits, for the choice between the
# two rounds (eco_pick.py).
set channel [open $prefix.limits w]
puts $channel "max_slew [sta::max_slew_violation_count]"
puts $channel "max_capacitance [sta::max_capacitance_violation_count]"
close $channel
puts "eco_extract: $::env(ECO_EXTRACT_NAME) of $design"
puts [join $rows "\n"]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------- slow stages
# The driver pins that the next ECO round buffers or sizes before it reads
# these parasitics (eco.tcl, slow stages): each output on the paths of the
# ECO_STAGE_ENDPOINTS worst endpoints below ECO_SETUP_MARGIN whose slew at
# slow is above ECO_STAGE_SLEW, and the driver of every net over its slew
# limit. insert_buffer refuses a netlist with read parasitics, and the
# repairs judge a changed net on their own estimate: R17b's top ended with
# a nand4_1 driving 112 fF of routed wire at 2.06 ns slew and a partition
# output driving 0.43 pF at 2.70 ns against 2.51 ns, both after two rounds
# of repair. One line a driver: pin, reason, slew at slow (ns).
set stage_lines {}
if {$::env(ECO_STAGE_SLEW) > 0} {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count $::env(ECO_STAGE_ENDPOINTS) -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::env(ECO_STAGE_SLEW) && ![dict exists $drivers [get_full_name $pin]]} {
        dict set drivers [get_full_name $pin] [list path $slew]
      }
    }
  }
  with_output_to_variable violators {report_check_types -max_slew -violators}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      error "eco_extract: slew violator $pin_name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {![dict exists $drivers [get_full_name $driver]]} {
        dict set drivers [get_full_name $driver] [list slew_limit [get_property $driver slew_max]]
      }
    }
  }
  dict for {name entry} $drivers {
    lappend stage_lines [format "%s %s %.3f" $name {*}$entry]
  }
}
set channel [open $prefix.stages w]
puts -nonewline $channel [join [lmap line $stage_lines {string cat $line "\n"}] ""]
close $channel
puts "eco_extract: [llength $stage_lines] slow stages listed in $prefix.stages"
