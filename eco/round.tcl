# Timing-ECO round of the 1.04 GHz revision on a routed base layout

set started [clock seconds]

# Layout and libraries
# The SLVT masters join the base database, which holds the LVT ones only. They must be there
# before the libraries are read, or their cells are barred for want of a layout. Both corners'
# libraries are read once and bound to the scenes below.
read_db $::env(ECO_BASE_DB)
read_lef $::env(SLVT_LEF)
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

# Gaps beside SLVT cells take SLVT fill.
set fill_cells $::env(FILL_CELLS)
foreach cell $::env(FILL_CELLS) {
    if {[regsub {_L$} $cell _SL twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
        lappend fill_cells $twin
    }
}

# Sign-off's parasitics of the base, one file for each corner
read_spef -name slow $::env(ECO_SPEF_SLOW)
read_spef -name fast $::env(ECO_SPEF_FAST)

# Scenes
# Every mode at both corners, with the revision's constraints: setup is judged at the slow
# corner, hold at the fast one. The constraints are read after the parasitics, since the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
set modes {}
foreach {mode sdc} $::env(ECO_MODE_SDC) {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
    lappend modes $mode
}
set main_mode [lindex $modes 0]
set setup_scene ${main_mode}_slow
set_mode $main_mode

# Figures
set summary_file [open $::env(ECO_SUMMARY) w]
proc record {name value} {
    puts $::summary_file "$name $value"
    puts "$name $value"
}

proc failing_ends {side scene limit} {
    llength [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1]
}

proc record_timing {stage} {
    set scene $::setup_scene
    record ${stage}_setup_wns_ps [format %.2f [worst_slack -max -scene $scene]]
    record ${stage}_setup_tns_ps [format %.2f [total_negative_slack -max -scene $scene]]
    record ${stage}_setup_failing [failing_ends max $scene 0]
    foreach mode $::modes {
        record ${stage}_hold_wns_ps_$mode [format %.2f [worst_slack -min -scene ${mode}_fast]]
        record ${stage}_hold_tns_ps_$mode [format %.2f [total_negative_slack -min -scene ${mode}_fast]]
        record ${stage}_hold_failing_$mode [failing_ends min ${mode}_fast 0]
    }
}

# Cells that count, as the sign-off's placed cells: no macros, partitions, taps or fill
proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
        && [$master getName] ni $::fill_cells}
}

set base_cells 0
set start_place {}
set start_fill {}
foreach inst [$block getInsts] {
    if {[counted $inst]} {
        incr base_cells
        dict set start_place [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[[$inst getMaster] getName] in $fill_cells} {
        dict set start_fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
proc moved_cells {} {
    set moved {}
    dict for {name place} $::start_place {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 1 end]} {
            lappend moved $name
        }
    }
    return $moved
}
set change_limit [expr {int(floor($::env(ECO_CHANGE_SHARE) * $base_cells))}]
set slvt_limit [expr {int(floor($::env(ECO_SLVT_SHARE) * $base_cells))}]
record level [$block getName]
record base [file normalize $::env(ECO_BASE_DB)]
record base_cells $base_cells
record change_limit $change_limit
record_timing before

# Hold floor
# A swap must not take hold below the margin, nor below the base's own hold where that is less.
set hold_floor $::env(ECO_HOLD_MARGIN)
foreach mode $modes {
    set hold_floor [expr {min($hold_floor, [worst_slack -min -scene ${mode}_fast])}]
}
proc hold_met {} {
    foreach mode $::modes {
        if {[worst_slack -min -scene ${mode}_fast] < $::hold_floor} {
            return 0
        }
    }
    return 1
}

# Cells with a pin on a clock net stay as they are, registers and clock gates among them, since the
# tree and its sinks are frozen.
set frozen_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            dict set frozen_cells [[$iterm getInst] getName] 1
        }
    }
}

# Cells of a path with the delay that each adds, the slowest first
proc path_cells {end} {
    set cells {}
    set previous_inst ""
    set previous_arrival 0.0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst ""
        if {![$pin is_top_level_port]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq $previous_inst} {
                lappend cells [list $inst [expr {$arrival - $previous_arrival}]]
            }
        }
        set previous_inst $inst
        set previous_arrival $arrival
    }
    lsort -real -decreasing -index 1 $cells
}

# SLVT twin of an LVT master, with the same footprint
proc slvt_twin {master} {
    if {![regsub {_L$} [$master getName] _SL twin]} {
        return ""
    }
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0
        || [$twin_master getWidth] != [$master getWidth]} {
        return ""
    }
    return $twin
}

# Threshold swaps by slack
# Each failing end is taken worst first, and the slowest LVT cell on its worst path is swapped
# until the end meets the target. A swap keeps the footprint and the pins, so it needs no routing.
set target $::env(ECO_SETUP_TARGET)
set changes {}
set refused {}
set slvt_cells 0
foreach inst [$block getInsts] {
    if {[counted $inst] && [string match *_SL [[$inst getMaster] getName]]} {
        incr slvt_cells
    }
}
set swaps 0
set unmet 0
set ends [find_timing_paths -path_delay max -scenes $setup_scene -slack_max $target \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
record failing_ends_at_target [llength $ends]
set endpoints [lmap end $ends { get_property $end endpoint }]
foreach endpoint $endpoints {
    if {$swaps >= $change_limit || $slvt_cells >= $slvt_limit} {
        break
    }
    while {$swaps < $change_limit && $slvt_cells < $slvt_limit} {
        set end [lindex [find_timing_paths -path_delay max -scenes $setup_scene -to $endpoint] 0]
        if {$end eq "" || [get_property $end slack] >= $target} {
            break
        }
        set chosen ""
        foreach cell [path_cells $end] {
            set inst [lindex $cell 0]
            set name [$inst getName]
            if {[dict exists $changes $name] || [dict exists $refused $name] || [dict exists $frozen_cells $name]
                || [$inst isDoNotTouch]} {
                continue
            }
            set twin [slvt_twin [$inst getMaster]]
            if {$twin ne ""} {
                set chosen $inst
                break
            }
        }
        if {$chosen eq ""} {
            incr unmet
            break
        }
        set name [$chosen getName]
        set old [[$chosen getMaster] getName]
        replace_cell $name $twin
        if {[hold_met]} {
            dict set changes $name [list $old $twin swap]
            incr swaps
            incr slvt_cells
        } else {
            replace_cell $name $old
            dict set refused $name 1
        }
    }
}
record swaps $swaps
record swaps_refused_for_hold [dict size $refused]
record ends_without_candidates $unmet
record_timing after_swaps

# Sizing
# Where swaps leave ends short of the target, the repair may size cells on them within the rest of
# the budget. It moves no other cell, touches no clock and keeps the logic; sized cells are placed
# legally with every other cell held where it stands, and the nets on their pins are routed again.
set sized 0
set left [expr {$change_limit - $swaps}]
if {[worst_slack -max -scene $setup_scene] < $target && $left > 0 && $::env(ECO_SIZING)} {
    foreach name [dict keys $frozen_cells] {
        set_dont_touch [get_cells $name]
    }

    set before_repair {}
    foreach name [dict keys $start_place] {
        dict set before_repair $name [[$block findInst $name] getMaster]
    }

    # Repair's legaliser would also shift fill, so fill is taken out first and put back after.
    remove_fillers
    global_route -start_incremental
    source $::env(ECO_SIZING_HOOK)
    foreach name [dict keys $frozen_cells] {
        unset_dont_touch [get_cells $name]
    }
    puts "Start cells moved by repair: [llength [moved_cells]]"

    # Cells that repair changed, swapped ones too, and the hold they may have cost
    set resized {}
    dict for {name old} $before_repair {
        set now [[$block findInst $name] getMaster]
        if {$now ne $old} {
            dict set resized $name [list [$old getName] [$now getName]]
        }
    }
    if {![hold_met] || [dict size $resized] > $left} {
        puts "Sizing cost hold beyond the floor or went past the budget: the sized cells go back to their masters."
        dict for {name masters} $resized {
            replace_cell $name [lindex $masters 0]
        }
        set resized {}
    }
    dict for {name masters} $resized {
        set base_master [[lindex [dict get $start_place $name] 0] getName]
        dict set changes $name [list $base_master [lindex $masters 1] size]
        incr sized
    }

    # Repair's legaliser shifts the neighbours of a grown cell by a site, clock buffers among them.
    # They go back to their places, and the sized cells alone are placed legally around them.
    foreach name [moved_cells] {
        if {![dict exists $resized $name]} {
            lassign [dict get $start_place $name] master x y orient
            set inst [$block findInst $name]
            $inst setLocation $x $y
            $inst setOrient $orient
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    puts "Start cells moved by legal placement: [llength [moved_cells]]"

    # Wires of every net on a sized or moved cell are routed again.
    set rerouted {}
    dict for {name masters} $resized {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set rerouted [$net getName] 1
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # The held cells stay locked through routing too, since the router may otherwise shift a
    # neighbour by a site to reach a pin.
    global_route -end_incremental
    puts "Start cells moved by global routing: [llength [moved_cells]]"
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
    puts "Start cells moved by detailed routing: [llength [moved_cells]]"
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    record nets_rerouted [dict size $rerouted]

    # The base's fill goes back wherever no sized cell now stands, and new fill closes the gaps.
    set boxes [lmap name [dict keys $resized] { [$block findInst $name] getBBox }]
    dict for {name place} $start_fill {
        lassign $place master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            if {$x1 > [$box xMin] && $x < [$box xMax] && $y1 > [$box yMin] && $y < [$box yMax]} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement -prefix ECO_FILLER_ $fill_cells
    global_connect
}
record sized $sized

# Changes against the base
# Added, resized and moved count as sign-off's frozen check counts them; a cell both resized and
# moved counts twice.
set added 0
set resized_count 0
set moved {}
set slvt_cells 0
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[counted $inst]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
        if {![dict exists $start_place $name]} {
            incr added
            continue
        }
        lassign [dict get $start_place $name] old_master x y orient
        if {$old_master ne $master} {
            incr resized_count
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
    }
}
record cells_added $added
record cells_removed [expr {$base_cells + $added - $cells}]
record cells_resized $resized_count
record cells_moved [llength $moved]
set changed_share [expr {double($added + $resized_count + [llength $moved]) / $base_cells}]
record changed_share [format %.4f $changed_share]
record slvt_cells $slvt_cells
record slvt_share [format %.4f [expr {double($slvt_cells) / $base_cells}]]

set change_file [open $::env(ECO_CHANGES) w]
puts $change_file "instance\tbase\trevision\tkind"
dict for {name change} $changes {
    puts $change_file [join [list $name {*}$change] \t]
}
close $change_file

# The frozen check passes over fill, so only moved cells are named.
set frozen_file [open $::env(ECO_FROZEN) w]
puts $frozen_file "# Written by the ECO round: start cells that this round moved"
puts $frozen_file "\[frozen\]"
puts $frozen_file "except = \[[join [lmap name $moved { format {"%s"} $name }] {, }]\]"
puts $frozen_file "reason = \"cells resized by the round and placed legally beside the held cells\""
close $frozen_file

# Revised layout
set final [file rootname $::env(ECO_OUTPUT)]
check_placement -verbose
write_db $::env(ECO_OUTPUT)
write_def $final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $fill_cells] $final.v

# Timing after the round
# With swaps alone every net keeps its wires, so sign-off's parasitics of the base still hold.
# Rerouted nets need an extraction of the revised layout, which then stands for every net. It is
# the open extractor's in a session of its own, as in the base flow: the layout tool's own
# extractor reads about 9% more wire capacitance than sign-off, and the SPEF written here also
# feeds a partition's views at the revision. The session reads the SLVT layouts too.
source $::env(FLOW_DIR)/wires.tcl
set ::env(ADDITIONAL_LEFS) [concat $::env(ADDITIONAL_LEFS) $::env(SLVT_LEF)]
extract_wires $final.spef
if {$sized} {
    read_spef -name slow $final.spef
    read_spef -name fast $final.spef
    record after_parasitics flow
} else {
    record after_parasitics signoff
}
record_timing after
report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(ECO_REPORTS)/setup_paths.txt
foreach mode $modes {
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 5 -digits 1 \
        > $::env(ECO_REPORTS)/hold_paths_$mode.txt
}
record seconds [expr {[clock seconds] - $started}]
close $summary_file
