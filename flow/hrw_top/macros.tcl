# Partitions: lanes 0 and 1 on the west, the rule partition in the middle, lanes 2 and 3 on the east,
# and the strips around them for the top's own logic

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set db [ord::get_db]
set lane_width [ord::dbu_to_microns [[$db findMaster hrw_lane] getWidth]]
set lane_height [ord::dbu_to_microns [[$db findMaster hrw_lane] getHeight]]
set rules_width [ord::dbu_to_microns [[$db findMaster hrw_rules] getWidth]]
set rules_height [ord::dbu_to_microns [[$db findMaster hrw_rules] getHeight]]

set west [expr {$core_left + $::env(SIDE_STRIP)}]
set middle [expr {$west + $lane_width + $::env(CHANNEL)}]
set east [expr {$middle + $rules_width + $::env(CHANNEL)}]
set north [expr {$core_bottom + $rules_height - $lane_height}]

# Lane 1 is flipped about the horizontal axis so that the ingress groups of lanes 0 and 1
# face each other across their channel; the east pair mirrors the west pair.
place_macro -macro_name u_lane0 -orientation R0 -location [list $west $north]
place_macro -macro_name u_lane1 -orientation MX -location [list $west $core_bottom]
place_macro -macro_name u_rules -orientation R0 -location [list $middle $core_bottom]
place_macro -macro_name u_lane2 -orientation MY -location [list $east $north]
place_macro -macro_name u_lane3 -orientation R180 -location [list $east $core_bottom]

# Partitions and channels
# One hard blockage spans the lane columns, the rule partition and the channels between them, so the
# top's cells stay in the side and north strips and the channels are left to the partition-to-partition wires.
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set partitions_right [expr {$east + $lane_width}]
set partitions_top [expr {$core_bottom + $rules_height}]
odb::dbBlockage_create $block \
    [ord::microns_to_dbu $west] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $partitions_right] [ord::microns_to_dbu $partitions_top]

# Steering tables
# The steering tables and the flops that look them up are fenced into a small box in each side strip, just
# north of lane 0's or lane 2's ingress pins, so that the grant logic that reads them stays local.
# Everything else is left to the placer, which keeps the rest of the strips open for buffers.
proc fence {name x1 y1 x2 y2 patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "Fence $name: $members cells"
}

set table_bottom [expr {$north + 54}]
set table_top [expr {$table_bottom + 12}]
fence west_tables [expr {$core_left + 2}] $table_bottom [expr {$west - 2}] $table_top {
    u_steer_west.applied* u_steer_west.pending* {u_steer_west.g_pending_data*}
    {g_ingress\[0\].u_ingress.head_hdr_other_lane*} {g_ingress\[1\].u_ingress.head_hdr_other_lane*}
}
fence east_tables [expr {$partitions_right + 2}] $table_bottom [expr {$core_right - 2}] $table_top {
    u_steer_east.applied* u_steer_east.pending* {u_steer_east.g_pending_data*}
    {g_ingress\[2\].u_ingress.head_hdr_other_lane*} {g_ingress\[3\].u_ingress.head_hdr_other_lane*}
}

write_db $::env(STAGE_OUTPUT)
