# Detailed route on the global route's guides

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
estimate_parasitics -placement
read_constraints

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

write_db $::env(STAGE_OUTPUT)

# Extraction refuses a layout with shorts. Markers left here go to the repair stage, which
# routes again from these wires, so the stage ends without figures rather than losing the route.
set markers 0
set report [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match violation* $line]} {
        incr markers
    }
}
close $report
puts "Routing rule markers: $markers"
if {$markers == 0} {
    read_extracted $::env(REPORTS_DIR)/5_2_route.spef
    read_constraints
    write_stage_summary 5_2_route
}
