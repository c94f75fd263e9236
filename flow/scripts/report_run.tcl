# ==============================================================================
# report_run.tcl         cells, slack, routing and picture of a stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
lassign [find_sdc_file $stage.odb] design_stage sdc_file
load_design $stage.odb [file tail $sdc_file]

if {$design_stage >= 4} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [file join $::env(WORK_HOME) $stage]

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# ---------------------------------------------------------------- cells after synthesis
# The last table of the Yosys statistics counts the whole hierarchy. The
# ECO variant has no synthesis of its own and reads the base variant's.
set synth_cells 0
set synth_buffers 0
set stats $::env(REPORTS_DIR)/synth_stat.txt
if {![file exists $stats]} {
  set stats [file join [file dirname $::env(REPORTS_DIR)] base synth_stat.txt]
}
set lines [read_lines $stats]
set start [lsearch -all -regexp $lines {^\s+\d+\s+\S+\s+cells$}]
if {![llength $start]} {
  error "report_run: no cell table in $stats"
}
foreach line [lrange $lines [lindex $start end] end] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\S+)} $line -> count cell]} {
    incr synth_cells $count
    if {[string match sg13g2_buf_* $cell]} {
      incr synth_buffers $count
    }
  }
}

# ---------------------------------------------------------------- cells and area at this stage
# Fill cells count neither as cells nor as area.
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set block_area [expr {$block_area + $area}]
    }
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# The top counts over its core less the partition outlines.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $block_area)}]

# ---------------------------------------------------------------- routing from the stage logs
set overflow "not routed"
foreach line [read_lines $::env(LOG_DIR)/5_1_grt.log] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> total horizontal vertical]} {
    set overflow "$total ($horizontal horizontal, $vertical vertical)"
  }
}
set violations "not routed"
foreach line [read_lines $::env(LOG_DIR)/5_2_route.log] {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    set violations $count
  }
}

# ---------------------------------------------------------------- run time a stage
set times {}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[1-6\]_*.log]] {
  foreach line [read_lines $log] {
    if {[regexp {^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)} $line -> hours minutes seconds]} {
      set hours [expr {$hours eq "" ? 0 : $hours}]
      set total [expr {$hours * 3600 + $minutes * 60 + round($seconds)}]
      lappend times [format "  %-28s %6d s" [file rootname [file tail $log]] $total]
    }
  }
}

# ---------------------------------------------------------------- report
set report [open $out.report.txt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
line "stage            $stage"
line "parasitics       $parasitics"
line "synth cells      $synth_cells ([expr {$synth_cells - $synth_buffers}] without buffers)"
line "placed cells     $cells ([expr {$cells - $buffers}] without buffers)"
line [format "cell area        %.0f um2" $cell_area]
line [format "SRAM area        %.0f um2" $macro_area]
line [format "core area        %.0f um2, partitions %.0f um2" $core_area $block_area]
line [format "utilization      %.1f %%" $utilization]
line [format "slow WNS         %.3f ns" [worst_slack -corner slow -max]]
line [format "slow TNS         %.3f ns" [total_negative_slack -corner slow -max]]
line [format "fast worst hold  %.3f ns" [worst_slack -corner fast -min]]
line [format "slow worst hold  %.3f ns" [worst_slack -corner slow -min]]
line "GRT overflow     $overflow"
line "DRT violations   $violations"
line "run time"
foreach time $times {
  line $time
}
close $report

report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {fanout} -format full_clock_expanded > $out.paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack \
  -fields {fanout} -format full_clock_expanded > $out.hold.txt
puts "report: $out.report.txt, $out.paths.txt, $out.hold.txt"

# ---------------------------------------------------------------- clock-gate domains
# Once the tree is built: each gate's parent, and its registers' clock
# arrivals (the slowest corner loaded)
if {$design_stage >= 4} {
  source [file join [file dirname [info script]] clock_domains.tcl]
  domain_report $out.clock_domains.txt
  puts "report: $out.clock_domains.txt"
}

# ---------------------------------------------------------------- picture
write_def $out.def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r [file join [file dirname [info script]] layout_image.py] \
  -rd layout=$out.def -rd lefs=$lefs -rd lyp=$::env(PLATFORM_DIR)/sg13g2.lyp \
  -rd png=$out.png >@ stdout 2>@ stderr
file delete $out.def
