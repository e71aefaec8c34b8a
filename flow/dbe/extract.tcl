# Parasitics of a routed database, written as SPEF
# The extractor drops the router's patch wires from the database that it reads, so it runs in a session of
# its own and the ECO reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(DBE_EXTRACT_STEM)
load_design $stem.odb $stem.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
