# Parasitics of the final pair at each corner
# The platform has one set of extraction rules, at nominal RC. The slow and fast corners take its
# capacitances scaled to the kit's maximum and minimum RC spread, 1.12 and 0.88.
read_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_final_slow.spef
# adjust_rc scales the extracted values, not the last adjustment.
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/6_final_fast.spef
