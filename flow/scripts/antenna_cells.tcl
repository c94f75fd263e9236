# ==============================================================================
# antenna_cells.tcl      antenna diodes before global routing
# ==============================================================================

# A diode beside each input pin of a partition or an SRAM and beside each
# gate on a net that crosses a hardened edge (antenna_diodes.tcl), placed
# before global routing at both levels, then legalized.

source [file join [file dirname [info script]] antenna_diodes.tcl]
antenna_diodes_add edge_antenna

global_connect
detailed_placement
check_placement -verbose
antenna_diode_spread
