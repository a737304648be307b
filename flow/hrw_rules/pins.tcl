# Rule partition pins: each lane's port group across from that lane's own, the table port north

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pin_groups.tcl

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Lane port groups
# Lanes 0 and 2 stand upright at the north end of their side, lanes 1 and 3 are flipped at the
# south end, so their groups run in the opposite order.
lassign $::env(LANE_RULE_PORTS) lane_from lane_to
set north_offset [expr {$die_height - $::env(LANE_DIE_HEIGHT)}]
place_group {l0_rq_* l0_rs_*} west [expr {$north_offset + $lane_from}] [expr {$north_offset + $lane_to}]
place_group {l1_rq_* l1_rs_*} west [expr {$::env(LANE_DIE_HEIGHT) - $lane_to}] [expr {$::env(LANE_DIE_HEIGHT) - $lane_from}] descending
place_group {l2_rq_* l2_rs_*} east [expr {$north_offset + $lane_from}] [expr {$north_offset + $lane_to}]
place_group {l3_rq_* l3_rs_*} east [expr {$::env(LANE_DIE_HEIGHT) - $lane_to}] [expr {$::env(LANE_DIE_HEIGHT) - $lane_from}] descending

# Table port and controls, toward the loader in the north strip
# They are kept off the north string RAM: a pin above it would reach its logic only on M6
# across that RAM's pin edge, where the RAM's own pins already take most of the tracks.
set north_string_ram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    if {$north_string_ram eq "" || [[$inst getBBox] yMax] > [[$north_string_ram getBBox] yMax]} {
        set north_string_ram $inst
    }
}
set north_string_left [ord::dbu_to_microns [[$north_string_ram getBBox] xMin]]
place_group {tbl_* core_clk rst_n scan_en test_mode scan_in* scan_out*} north 1.0 [expr {$north_string_left - 1.0}]

write_db $::env(STAGE_OUTPUT)
