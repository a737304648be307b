# Timing repair on the routed layout, from its extracted wires, at both corners

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl

read_extracted $::env(REPORTS_DIR)/5_4_eco_before.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Shift paths get hold repair too, so scan_en is left free, and the delay cells may serve.
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_BUFFERS)
source $::env(ROUTED_REPAIR_HOOK)
set_dont_use $::env(HOLD_BUFFERS)
set_case_analysis 0 [get_ports scan_en]

write_db $::env(STAGE_OUTPUT)

read_extracted $::env(REPORTS_DIR)/5_4_eco.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage_summary 5_4_eco
