# Hold repair in a test mode, where the tester clocks every domain at once and paths between
# clocks are timed, on the routed layout

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl

read_extracted $::env(REPORTS_DIR)/5_5_test_hold_before.spef
set ::clock_tree_built 1
read_sdc $::env(TEST_HOLD_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use $::env(HOLD_BUFFERS)
source $::env(ROUTED_REPAIR_HOOK)
set_dont_use $::env(HOLD_BUFFERS)

write_db $::env(STAGE_OUTPUT)

read_extracted $::env(REPORTS_DIR)/5_5_test_hold.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
