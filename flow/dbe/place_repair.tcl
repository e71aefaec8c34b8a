# Setup repair after detailed placement
# The stock flow repairs timing only after the clock tree, so placement would be judged on the buffer chains
# that repair_design leaves on long and high-fanout nets. Hold waits for the tree. The detailed placement
# step reads the kit's wire RC again, so the project's values are restored first.
source $::env(LAYER_PARASITICS_FILE)
source $::env(DBE_FLOW_DIR)/repair_cells.tcl
estimate_parasitics -placement
# The repair works to a margin, because the paths that it leaves at zero slack keep their weak drivers
# through every later stage. In the release 1.0 layout the worst path at sign-off (+0.122 ns) spent 1.41 ns
# in its first two stages, a flop and a buf_2 each driving over 140 fF, and no later repair reached it.
repair_timing -setup -setup_margin $::env(DBE_PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
source $::env(DBE_FLOW_DIR)/supplies.tcl
