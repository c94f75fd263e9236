# ==============================================================================
# partition_route.tcl    partition edges ready for the top's routing
# ==============================================================================

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] partition_obstructions.tcl]
source [file join [file dirname [info script]] antenna_cells.tcl]
source [file join [file dirname [info script]] clock_rules.tcl]
