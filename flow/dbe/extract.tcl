# Parasitics of a routed database, written as SPEF for each timing corner
# The extractor drops the router's patch wires from the database that it reads, so it runs in a session of
# its own and the ECO reads the SPEF. The kit's extraction rules are nominal only. Sign-off scales their
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and the ECO repairs against the same.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(DBE_EXTRACT_STEM)
load_design $stem.odb $stem.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Each scale applies to the extracted values, not to the last scale.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/${stem}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/${stem}_fast.spef
