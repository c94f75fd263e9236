# ==============================================================================
# grt_trial.tcl          global route of a placed database, to judge a floorplan
# ==============================================================================

# Routes the database CHECK_STAGE globally with the flow's layers and
# capacity adjustments, keeping the overflow, and prints the overflow by
# round and the most congested tiles. It runs inside ORFS (make run), saves
# nothing back into the flow, and writes its congestion report beside the
# logs. A floorplan or placement idea is judged here, before the tree and
# the detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file tail $::env(PRE_GLOBAL_ROUTE_TCL)] eq "partition_route.tcl"} {
  source [file join [file dirname [info script]] partition_obstructions.tcl]
}
source $::env(FASTROUTE_TCL)

set rounds [expr {[info exists ::env(TRIAL_ROUNDS)] ? $::env(TRIAL_ROUNDS) : 20}]
set report $::env(LOG_DIR)/grt_trial_$::env(CHECK_STAGE).rpt
global_route -congestion_iterations $rounds -congestion_report_iter_step 5 \
  -allow_congestion -verbose -congestion_report_file $report
puts "grt_trial: congestion report $report"
