# Global route, repair on its parasitics, and the congestion that detailed routing will meet

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
estimate_parasitics -placement
read_constraints

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Overflow stops the stage here, where it is cheap, rather than in detailed routing.
global_route -congestion_iterations 50 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -guide_file $::env(REPORTS_DIR)/route.guide
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Hold is read here on the router's estimate of the clock nets. A level that sets
# GRT_REPAIR_HOLD to 0 leaves hold to the repairs on extracted wires, where that estimate
# was seen to put its registers' clocks far from the extraction's.
if {![info exists ::env(GRT_REPAIR_HOLD)] || $::env(GRT_REPAIR_HOLD)} {
    unset_case_analysis [get_ports scan_en]
    unset_dont_use $::env(HOLD_BUFFERS)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set_dont_use $::env(HOLD_BUFFERS)
    set_case_analysis 0 [get_ports scan_en]
}

# Hold repair can also size an existing buffer down to a delay cell, which then may not
# drive its load within the slew limit, so the limits are repaired once more.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_skew -digits 1
write_stage_summary 5_1_grt
write_db $::env(STAGE_OUTPUT)
