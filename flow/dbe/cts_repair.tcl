# Timing repair with the tree built
# Port budgets count from the mean clock arrival, which is known only now, so the constraints are read again
# before the repair that the clock tree stage skips.
set ::clock_tree_built 1
read_sdc $::env(DBE_SDC_FILE)
source $::env(DBE_FLOW_DIR)/clock_rule.tcl
source $::env(DBE_FLOW_DIR)/clock_balance.tcl
source $::env(DBE_FLOW_DIR)/repair_cells.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
