# Lane pins, drawn as the west lane: streams on the outer edge, rule ports on the inner edge

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pin_groups.tcl

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Outer edge
# Ingress at the south end, which faces the other lane of the pair once lane 1 is
# flipped, egress at the north end, and clock, reset, scan and events between them.
set ingress {in_hdr_tdata* in_hdr_tkeep* in_hdr_tlast in_hdr_tuser* in_hdr_tvalid in_hdr_tready in_desc_data* in_desc_valid in_desc_ready}
set egress {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid out_tready}
set control {core_clk rst_n scan_en test_mode scan_in* scan_out* ev_pulse*}
place_group $ingress west 1.0 [expr {0.36 * $die_height}]
place_group $control west [expr {0.40 * $die_height}] [expr {0.60 * $die_height}]
place_group $egress west [expr {0.64 * $die_height}] [expr {$die_height - 1.0}]

# Inner edge
# The rule ports sit between the two byte RAMs, facing the rule partition's port group for this lane.
set ram_tops {}
set ram_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set box [$inst getBBox]
        lappend ram_tops [ord::dbu_to_microns [$box yMax]]
        lappend ram_bottoms [ord::dbu_to_microns [$box yMin]]
    }
}
set gap_bottom [expr {[tcl::mathfunc::min {*}$ram_tops] + $::env(MACRO_ROWS_HALO_Y)}]
set gap_top [expr {[tcl::mathfunc::max {*}$ram_bottoms] - $::env(MACRO_ROWS_HALO_Y)}]
place_group {rq_* rs_*} east $gap_bottom $gap_top

write_db $::env(STAGE_OUTPUT)
