# Placed timing of dbe, with parasitics estimated from placement
# Run inside the flow's environment: DBE_ODB and DBE_SDC name the database and constraints in the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DBE_ODB)] [file tail $::env(DBE_SDC)]
estimate_parasitics -placement

foreach corner {slow} {
  puts "corner $corner"
  report_tns -digits 3
  report_wns -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -unconstrained -path_delay max -group_path_count 5
