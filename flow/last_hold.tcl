# Last repair of limits and hold on the routed layout, in every mode and at both corners at once
# The repair before this one works on the layout tool's own extraction, which reads hold up to 17 ps
# better than sign-off on paths between clocks. Here every mode is timed on the sign-off extraction,
# and a hold cell is kept only where no mode's setup, functional setup at the slow corner included,
# falls below the setup margin.

source $::env(FLOW_DIR)/load_modes.tcl
source $::env(FLOW_DIR)/stage_summary.tcl

set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
extract_wires $::env(REPORTS_DIR)/${stage}_before.spef
load_modes $::env(REPORTS_DIR)/${stage}_before.spef
report_modes before $::env(REPORTS_DIR)/${stage}_before.txt

# Cells as they stand, so that only new and resized cells are placed
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Slew and capacitance first, since the routed repair before this one judged them on its own
# extraction and left a partition output at the top 2 ps over its slew limit.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(LAST_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_cell_moves -skip_placing_again -verbose
set_dont_use $::env(HOLD_BUFFERS)

set changed {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend unchanged $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "Last hold repair: [llength $changed] cells new or resized"

foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed are routed again.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# Markers left by the router: at the top, thousands of hold cells in the strips left 13 after the
# first route. The router goes on from the standing wires, at most twice.
proc route_markers {report} {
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
set markers [route_markers $::env(REPORTS_DIR)/${stage}_drc.rpt]
for {set attempt 1} {$markers > 0 && $attempt <= 2} {incr attempt} {
    puts "Routing rule markers: $markers, routing again"
    detailed_route {*}$route_arguments
    set markers [route_markers $::env(REPORTS_DIR)/${stage}_drc.rpt]
}
puts "Routing rule markers: $markers"

write_db $::env(STAGE_OUTPUT)

# The same modes on the wires as routed now
extract_wires $::env(REPORTS_DIR)/${stage}.spef
load_modes $::env(REPORTS_DIR)/${stage}.spef _routed
report_modes after $::env(REPORTS_DIR)/${stage}_after.txt _routed
