# Hold repair in a test mode, where the tester clocks every domain at once and paths between
# clocks are timed, on the routed layout, at one corner

foreach lib $::env(TEST_HOLD_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/stage_summary.tcl

# The port delays count from the built tree, so the constraints are read after the wires.
set spef [file rootname $::env(STAGE_OUTPUT)]_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TEST_HOLD_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Sign-off read six capture-mode hold ends 0.4 ps short at the fast corner after this stage had aimed
# at 5 ps, so the test modes keep 10 ps.
set ::env(ECO_HOLD_MARGIN) 10
unset_dont_use $::env(HOLD_BUFFERS)
source $::env(ROUTED_REPAIR_HOOK)
set_dont_use $::env(HOLD_BUFFERS)

write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef [file rootname $::env(STAGE_OUTPUT)].spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
