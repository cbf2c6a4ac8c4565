source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# CORNER PARASITICS
# The kit's extraction rules are nominal, and sign-off takes the slow corner's capacitance 1.12
# times and the fast corner's 0.88 times theirs, so the ECO repairs against the same figures
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_0_routed_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/6_0_routed_fast.spef
