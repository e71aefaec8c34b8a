# Setup repair after detailed placement
# The stock flow repairs timing only after the clock tree, so placement would be judged on the buffer chains
# that repair_design leaves on long and high-fanout nets. Hold waits for the tree. The detailed placement
# step reads the kit's wire RC again, so the project's values are restored first.
source $::env(LAYER_PARASITICS_FILE)
source $::env(DBE_FLOW_DIR)/repair_cells.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
source $::env(DBE_FLOW_DIR)/supplies.tcl
