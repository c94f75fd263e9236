# ==============================================================================
# partition_route.tcl    partition edges ready for the top's routing
# ==============================================================================

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] partition_obstructions.tcl]
source [file join [file dirname [info script]] antenna_cells.tcl]
source [file join [file dirname [info script]] clock_rules.tcl]

# The repair after global routing keeps 40 % of each slew and capacitance
# limit in hand at the top. With 15 % it found 4 capacitance misses on the
# global routes, and the routed top's extraction then held 59, up to
# 0.38 pF on 0.30 (runs/r08_strip_bands.rst): the long nets between the
# SRAM bands and the strip's middle run among dense parallel wires, whose
# coupling the estimate leaves out.
set ::env(CAP_MARGIN)  40
set ::env(SLEW_MARGIN) 40
