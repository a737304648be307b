# Timing repair on the routed layout, from its extracted wires, at both corners

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl

read_extracted $::env(REPORTS_DIR)/5_4_eco_before.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Functional paths first, with scan_en held at 0 as in the functional mode.
source $::env(ROUTED_REPAIR_HOOK)

# Then the shift paths, with scan_en held at 1, for hold, where the delay cells serve. Left free, scan_en
# would be timed as data into every scan flop, and its setup would govern every round.
set_case_analysis 1 [get_ports scan_en]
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
