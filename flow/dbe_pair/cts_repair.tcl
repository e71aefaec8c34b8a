# Timing repair with the clock feeds built
# Port budgets count from the clock arrival, which is known only now, so the constraints are read again
# before the repair that the clock tree stage skips.
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC_FILE)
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
