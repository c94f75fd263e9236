# ==============================================================================
# route_prepare.tcl      partition settings ahead of global routing
# ==============================================================================

# The flow reads the routing layers and their adjustments only in the
# floorplan, which stores them in the database, so they are read again
# here to take a later change without a new floorplan.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] corner_rc.tcl]

# Antenna diodes on the nets across the partition's edge and its SRAMs'
source [file join [file dirname [info script]] antenna_cells.tcl]
