# Global routing of dbe, run in place of the flow's step
#
# The flow's step reroutes incrementally after every repair, and each of those calls stops on the few
# overflows that the full route leaves at the pin faces of the upright SRAMs. This step routes once,
# allowing them, repairs against the routed wire estimate and reroutes what the repair changed, again
# allowing them. Antennas are left to the detailed-route and ECO stages, apart from the diodes at the SRAM pins
# (macro_diodes.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(RESULTS_DIR)/5_1_grt.odb
load_design 4_cts.odb 4_cts.sdc
source $::env(DBE_FLOW_DIR)/global_route.tcl
source $::env(DBE_FLOW_DIR)/repair_cells.tcl
source $::env(DBE_FLOW_DIR)/macro_diodes.tcl

# The clock nets keep the spacing rule of the clock tree stage (clock_rule.tcl).
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on the routed estimate
# In r14 the routed database lost 0.056 ns of hold slack against this estimate once extracted (worst hold
# -0.016 ns here, -0.072 ns at the fast corner after extraction), and its ECO then had 163 hold buffers to
# place among routed wires. Hold is therefore repaired here with that loss as its margin, and setup with a
# small one, so that the ECO is left with little. The electrical repair works to the Liberty limits, since
# placement already took margins.
repair_design
repair_timing -setup -setup_margin $::env(DBE_ROUTE_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(DBE_ROUTE_HOLD_MARGIN) -setup_margin 0.0

# SRAM diodes after the last repair ahead of the router, so that its buffers leave them in place. They go
# into the free sites of the legalized rows, or where the rows are full, onto sites whose cells the second
# legalization moves aside. A gate that moved away from its diode gets another in a free site.
global_route -start_incremental
detailed_placement
macro_diodes 1
detailed_placement
macro_diodes
check_placement -verbose
check_macro_diodes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
