# One line of figures for the run table, written beside the stage's database

proc write_stage_summary {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL_NAME)} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }

    set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
    puts $summary "stage $stage"
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    unset_case_analysis [get_ports scan_en]
    puts $summary [format "shift_hold_wns_ps %.1f" [worst_slack -min]]
    set_case_analysis 0 [get_ports scan_en]
    close $summary
    puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]
}
