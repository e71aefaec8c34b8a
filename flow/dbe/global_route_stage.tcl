# Global routing of dbe, run in place of the flow's step
#
# The flow's step reroutes incrementally after every repair, and each of those calls stops on the few
# overflows that the full route leaves at the pin faces of the upright SRAMs. This step routes once,
# allowing them, and leaves timing and antenna repair to the detailed-route and ECO stages.
source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(RESULTS_DIR)/5_1_grt.odb
load_design 4_cts.odb 4_cts.sdc
source $::env(DBE_FLOW_DIR)/global_route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
