# Antenna and routing rule repair on the detailed route

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
estimate_parasitics -placement
read_constraints

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

# Antennas
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]} {
    repair_antennas -jumper_only
    detailed_route {*}$route_arguments
    check_antennas -report_file $::env(REPORTS_DIR)/antenna_repaired.rpt
}

# Routing rules
# A fresh check can find markers that the router's last pass did not count; the
# router then goes on from the standing wires.
proc count_markers {report} {
    drt::check_drc -output_file $report
    set markers 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $file
    return $markers
}

set markers [count_markers $::env(REPORTS_DIR)/route_rules.rpt]
puts "Routing rule markers: $markers"
if {$markers} {
    detailed_route {*}$route_arguments
    set markers [count_markers $::env(REPORTS_DIR)/route_rules_repaired.rpt]
    puts "Routing rule markers after repair: $markers"
}

write_db $::env(STAGE_OUTPUT)

read_extracted $::env(REPORTS_DIR)/5_3_repair.spef
read_constraints
write_stage_summary 5_3_repair
