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

# Strips
# A soft blockage over the partitions and the channels between them keeps the top's cells in the side and north
# strips during global placement. Being soft, it leaves the channels their rows and taps.
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set partitions_right [expr {$east + $lane_width}]
set partitions_top [expr {$core_bottom + $rules_height}]
set middle_blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $west] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $partitions_right] [ord::microns_to_dbu $partitions_top]]
$middle_blockage setSoft

# Fences
# A few groups of the top's registers are fenced where their logic must stay compact: the steering tables with
# the flops that write and look them up, in each side strip just north of the ingress pins of lane 0 or lane 2,
# the event counters in the north strip above lane 2, and the core side of the register handshake with the
# copies of the steering tables that a read picks from, above the rule partition's north-west corner. The logic
# that feeds only a fence's registers joins it. All other cells are left to the placer. The layout tool keeps
# every other cell out of a fence, buffers and the clock tree included, so the fences are kept small.
proc fence {name x1 y1 x2 y2 patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                break
            }
        }
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# Fences that a cell's outputs reach through logic, up to the next registers; a port or a register
# outside every fence counts as an empty name
proc reached_fences {inst} {
    global reached
    if {[dict exists $reached $inst]} {
        return [dict get $reached $inst]
    }
    dict set reached $inst {}
    set fences {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend fences {}
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set next [$sink getInst]
            if {[is_register $next]} {
                set group [$next getGroup]
                lappend fences [expr {$group eq "NULL" ? {} : [$group getName]}]
            } else {
                lappend fences {*}[reached_fences $next]
            }
        }
    }
    set fences [lsort -unique $fences]
    dict set reached $inst $fences
    return $fences
}

set ingress_top 0
foreach iterm [[$block findInst u_lane0] getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]]} {
        set ingress_top [expr {max($ingress_top, [[$iterm getBBox] yMax])}]
    }
}
set table_bottom [expr {[ord::dbu_to_microns $ingress_top] + 1}]
set table_top [expr {$table_bottom + 14}]
fence west_tables [expr {$core_left + 2}] $table_bottom [expr {$west - 2}] $table_top {
    u_steer_west.applied* {u_steer_west.pending\[*} u_steer_west.pending_before* u_steer_west.pending_half*
    u_steer_west.pending_data* u_steer_west.g_pending_data* u_steer_west.write_* u_steer_west.u_write_gate*
    {g_ingress\[0\].u_ingress.head_hdr_other_lane*} {g_ingress\[1\].u_ingress.head_hdr_other_lane*}
}
fence east_tables [expr {$partitions_right + 2}] $table_bottom [expr {$core_right - 2}] $table_top {
    u_steer_east.applied* {u_steer_east.pending\[*} u_steer_east.pending_before* u_steer_east.pending_half*
    u_steer_east.pending_data* u_steer_east.g_pending_data* u_steer_east.write_* u_steer_east.u_write_gate*
    {g_ingress\[2\].u_ingress.head_hdr_other_lane*} {g_ingress\[3\].u_ingress.head_hdr_other_lane*}
}
fence counters [expr {$east + 2}] [expr {$partitions_top + 3}] [expr {$east + 112}] [expr {$core_top - 1}] {
    u_counters.*
}
fence access [expr {$middle - 24}] [expr {$partitions_top + 3}] $middle [expr {$core_top - 1}] {
    u_access.* u_cdc_access.dst_word* u_cdc_access.u_word_gate* u_cdc_access.response_held*
    u_cdc_access.u_response_gate*
}

set reached {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![is_register $inst]} {
        set fences [reached_fences $inst]
        if {[llength $fences] == 1 && [lindex $fences 0] ne ""} {
            [$block findGroup [lindex $fences 0]] addInst $inst
        }
    }
}

# Fill of each fence, with the registers at the size of their scan twins
foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set scale [expr {[regexp {^DFF} [$master getName]] ? 1.25 : 1.0}]
        set area [expr {$area + $scale * [$master getArea] / double([$block getDbUnitsPerMicron]) ** 2}]
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set box_area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    puts [format "Fence %s: %d cells, %.0f of %.0f um2" [$group getName] [llength [$group getInsts]] $area $box_area]
}

write_db $::env(STAGE_OUTPUT)
