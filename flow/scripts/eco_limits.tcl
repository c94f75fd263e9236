# ==============================================================================
# eco_limits.tcl         pins near or over their slew or capacitance limit
# ==============================================================================
#
# The ECO reads limit misses from OpenSTA's list of the worst pins, never
# from its -violators list or its violation counts. On R21b's routed top,
# with the ECO's parasitics read, 'report_check_types -max_capacitance
# -max_count 25' listed output4854/X (the port buffer of fa_data[21]) at
# 0.6005 pF against 0.6000 pF, VIOLATED, while 'report_check_types
# -max_capacitance -violators' listed nothing and
# sta::max_capacitance_violation_count returned 0. Sign-off read the same
# 600.5 fF and failed the pin.

# Entries {pin limit value slack} of the kind max_slew or max_capacitance
# whose slack lies below margin (in the library's units: ns or pF), worst
# first, from the count worst pins of the design. A line of the report
# that is neither a pin entry nor a known header stops the run.
proc eco_limit_pins {kind margin {count 2000}} {
  # with_output_to_variable runs its body in a scope of its own: the
  # command goes in with its words already substituted.
  with_output_to_variable report [list report_check_types -$kind -max_count $count -digits 4 -no_line_splits]
  return [eco_limit_parse $kind $report $margin]
}

# The entries of one report; a report without its header or without any
# pin, or with a line that is neither, stops the run.
proc eco_limit_parse {kind report margin} {
  set header [string map {_ " "} $kind]
  set entries {}
  set seen_header 0
  set seen_pins 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq $header} {
      set seen_header 1
      continue
    }
    if {$line eq "" || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      error "eco_limits: unparsed line of the $kind report: $line"
    }
    incr seen_pins
    if {$slack < $margin} {
      lappend entries [list $pin $limit $value $slack]
    }
  }
  if {!$seen_header || $seen_pins == 0} {
    error "eco_limits: the $kind report lists no pin"
  }
  return $entries
}

# Number of pins over their limit of the kind, counted up to count.
proc eco_limit_count {kind {count 2000}} {
  return [llength [eco_limit_pins $kind 0 $count]]
}
