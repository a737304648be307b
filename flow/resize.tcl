# Electrical repair and legal placement ahead of the clock tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The functional constraints hold scan_en and test_mode by case analysis, and the
# repair would then leave their nets, which reach every scan flop or clock gate, unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_summary 3_3_resize
write_db $::env(STAGE_OUTPUT)
