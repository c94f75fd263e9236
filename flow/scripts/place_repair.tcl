# ==============================================================================
# place_repair.tcl       setup repair after detailed placement
# ==============================================================================

# ORFS repairs timing first after the clock tree. Setup is repaired here
# already, so the placed database meets its slack target and the tree
# starts from short paths. Hold waits for the built tree, because the SRAM
# clock pins are taken early from it and the ideal clock overstates hold.
global_connect
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

# The functional SDC holds scan_en and test_mode by case analysis, and
# repair_design leaves a constant net alone, so their nets to some 3,500
# scan flops and clock gates stayed unbuffered (116 ns of slew at
# sign-off). The case analysis is lifted for one repair of the design.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -repair_tns 100 -verbose
source [file join [file dirname [info script]] buffer_chains.tcl]

# The nets that lost a chain are repaired again from their plain drivers
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
