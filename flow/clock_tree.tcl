# Clock tree, RAM clocks and timing repair at both corners

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# RAM clock pins
# They come off the clock before the tree is built, so the tree balances the flops alone.
# Each RAM is then hung on a tree net that arrives early, so that the 50 ps hold of its
# inputs is met mostly by skew rather than by buffers on every input.
set ram_clocks {}
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    # A partition's clock pin stays on the tree, which balances it by its insertion delay.
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} {
        continue
    }
    lappend rams [string map {\\ ""} [$inst getName]]
    lappend ram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# Tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_ARGS)

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Mean arrival of the flops' clock pins at the slow corner
proc flop_arrival {rams} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string map {\\ ""} [get_full_name [get_property $pin instance]]] in $rams} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# Net at the head of a chain of buffers
proc source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Buffered tree nets that drive further tree buffers, with their driver's location and
# arrival. Nets behind a clock gate are left out, since a RAM there would lose clocks.
proc trunk_nets {root} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set drives_buffers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match BUF* [$master getName]]} {
                set drives_buffers 1
            }
        }
        if {$driver eq "" || !$drives_buffers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[source_net $net] ne $root} {
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lassign [$driver getAvgXY] -> x y
        lappend found [list $net $x $y [get_property $pin arrival_max_rise]]
    }
    return $found
}

set early_target [expr {[flop_arrival $rams] - $::env(RAM_CLOCK_ADVANCE)}]
foreach entry $ram_clocks {
    lassign $entry pin original
    set trunks [trunk_nets [source_net $original]]
    lassign [$pin getAvgXY] -> pin_x pin_y
    set best ""
    set best_cost 0
    foreach trunk $trunks {
        lassign $trunk net x y arrival
        # One picosecond of arrival away from the target weighs as much as a micron of wire.
        set distance [expr {[ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
        set cost [expr {abs($arrival - $early_target) + $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        set best $original
    }
    # A level that sets RAM_CLOCK_BUFFER drives each RAM's clock through a buffer of its own at the
    # trunk's driver, so that the wire to the RAM and its clock pin do not load the trunk and delay
    # the registers below it.
    if {[info exists ::env(RAM_CLOCK_BUFFER)]} {
        set ram_name [[$pin getInst] getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)] ram_clock_buffer_$ram_name]
        set ram_net [odb::dbNet_create $block ram_clock_net_$ram_name]
        $ram_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $ram_net
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] -> driver_x driver_y
            }
        }
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        $pin connect $ram_net
    } else {
        $pin connect $best
    }
    puts "RAM clock [[$pin getInst] getName] on [[$pin getNet] getName], target $early_target ps"
}

# Clock root delay
# In the test modes every clock comes from one tester clock, so paths between two clocks see the
# difference of their trees as skew. A clock named in CLOCK_ROOT_DELAY (clock, reference clock and
# the patterns of the reference clock's registers that meet it) gets buffers ahead of its tree until
# its registers' mean arrival meets theirs.
proc clock_mean_arrival {clock {patterns *}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name [get_property $pin instance]]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

proc add_root_delay {clock index cell} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set root [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${clock}_root_delay_$index]
    set net [odb::dbNet_create $block ${clock}_root_delay_net_$index]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x [expr {$y - 2 * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
}

if {[info exists ::env(CLOCK_ROOT_DELAY)]} {
    lassign $::env(CLOCK_ROOT_DELAY) clock reference patterns
    set patterns [expr {$patterns eq "" ? "*" : [split $patterns ,]}]
    set_propagated_clock [all_clocks]
    set step 0.0
    for {set index 0} {$index < $::env(CLOCK_ROOT_DELAY_LIMIT)} {incr index} {
        estimate_parasitics -placement
        set gap [expr {[clock_mean_arrival $reference $patterns] - [clock_mean_arrival $clock]}]
        puts "Clock $clock: [format %.1f $gap] ps before $reference after $index root buffers"
        if {$gap < $step / 2} {
            break
        }
        add_root_delay $clock $index $::env(CLOCK_ROOT_DELAY_CELL)
        if {$index == 0} {
            estimate_parasitics -placement
            set step [expr {$gap - ([clock_mean_arrival $reference $patterns] - [clock_mean_arrival $clock])}]
        }
    }
}

# Scan order by clock leaf, now that the leaves are known
source $::env(FLOW_DIR)/scan_reorder.tcl

# Placement after the tree
detailed_placement
estimate_parasitics -placement

read_constraints

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# Shift paths get hold repair too, so scan_en is left free here.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# The hold buffers (HB*) are barred by the platform's *xp* pattern, but give more delay
# for their area than BUFx2 on the many short shift paths.
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_BUFFERS)
set_case_analysis 0 [get_ports scan_en]

# Hold repair can also size an existing buffer down to a delay cell, which then may not
# drive its load within the slew limit, so the limits are repaired once more.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
write_stage_summary 4_1_cts
write_db $::env(STAGE_OUTPUT)
