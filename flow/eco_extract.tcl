source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 6_0_routed.sdc

# CORNER PARASITICS
# The kit's extraction rules are nominal, and sign-off takes the slow corner's capacitance 1.12
# times and the fast corner's 0.88 times theirs, so the ECO repairs against the same figures
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT)_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT)_fast.spef

# TIMING AS SIGN-OFF READS IT
# The ECO round that follows is skipped once setup, hold and the electrical limits all pass
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
# The fanout violation count crashed in this session (CheckFanouts), so the report is counted
with_output_to_variable checks {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $checks
set electrical [regexp -all -line {\(VIOLATED\)\s*$} $checks]
set verdict [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 ? "met" : "missed"}]
set summary [format "%s: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns, %d electrical violations, %s" \
  $::env(ECO_INPUT) $setup $tns $hold $electrical $verdict]
utl::info FLW 957 $summary
set file [open $::env(RESULTS_DIR)/$::env(ECO_INPUT)_timing.txt w]
puts $file $summary
close $file
