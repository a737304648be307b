# Cell counts, utilization and slow-corner timing of the placed design

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Counts
set counts [dict create logic 0 flops 0 buffers 0 clock_gates 0 ties 0 taps 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    switch -regexp -- $name {
        {^TAPCELL} { set kind taps }
        {^(DFF|SDF|DHL|DLL)} { set kind flops }
        {^(BUF|HB)} { set kind buffers }
        {^ICG} { set kind clock_gates }
        {^TIE} { set kind ties }
        default { set kind logic }
    }
    dict incr counts $kind
    set bucket [expr {$kind eq "taps" ? "taps" : "cells"}]
    dict set areas $bucket [expr {[dict get $areas $bucket] + $area}]
}
set cells 0
dict for {kind count} $counts {
    if {$kind ni {taps macros}} {
        incr cells $count
    }
}
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]

set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $summary "cells $cells"
dict for {kind count} $counts {
    puts $summary "$kind $count"
}
dict for {kind area} $areas {
    puts $summary [format "%s_area_um2 %.1f" $kind $area]
}
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "core_width_um %.3f" [ord::dbu_to_microns [$core dx]]]
puts $summary [format "core_height_um %.3f" [ord::dbu_to_microns [$core dy]]]
puts $summary [format "utilization_pct %.2f" $utilization]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# Timing at the slow corner
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/place_worst_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 \
    > $::env(REPORTS_DIR)/place_worst_endpoints.txt

puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]
