# Floorplan and scan targets of the specification, held against a placed level and its flow settings

set input $::env(CHECK_INPUT)
if {[string match *.def $input]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set level [$block getName]
set failures {}
set passes 0

proc um {value} { ord::dbu_to_microns $value }
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        lappend ::failures $message
    }
}

# Targets
set targets {
    hrw_lane {utilization 48 top_layer M6 chains {core_clk 4}}
    hrw_rules {utilization 55 top_layer M6 chains {core_clk 4}}
    hrw_top {top_layer M7 chains {core_clk 2 hclk 1} channel 10}
}
if {![dict exists $targets $level]} {
    error "no targets for $level"
}
set target [dict get $targets $level]

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Utilization: cells, taps and macros over the core
if {[dict exists $target utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    set wanted [dict get $target utilization]
    check {abs($utilization - $wanted) <= 1.0} [format "utilization %.2f%%, target %d%% within one point" $utilization $wanted]
    check {$::env(CORE_UTILIZATION) == $wanted} "flow setting CORE_UTILIZATION is $::env(CORE_UTILIZATION), target $wanted"
}

# Channels between partitions
if {[dict exists $target channel]} {
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_y > 0 && $overlap_x <= 0} {
                set gap [um [expr {-$overlap_x}]]
            } elseif {$overlap_x > 0 && $overlap_y <= 0} {
                set gap [um [expr {-$overlap_y}]]
            } else {
                continue
            }
            # Only neighbours count: a third partition between the two makes it no channel.
            set between 0
            foreach third $macros {
                if {$third eq $first || $third eq $second} {
                    continue
                }
                set c [$third getBBox]
                if {$overlap_y > 0 && [$c xMin] >= min([$a xMax], [$b xMax]) && [$c xMax] <= max([$a xMin], [$b xMin])
                    && [$c yMax] > max([$a yMin], [$b yMin]) && [$c yMin] < min([$a yMax], [$b yMax])} {
                    set between 1
                }
            }
            if {!$between} {
                check {$gap <= [dict get $target channel]} [format "channel of %.2f um between %s and %s" $gap [$first getName] [$second getName]]
            }
        }
    }
}

# Macro keep-outs: no row inside a macro's halo, and cells in front of every RAM pin edge
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach macro $macros {
    set box [$macro getBBox]
    set inside 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $halo_x && [$r xMax] > [$box xMin] - $halo_x
            && [$r yMin] < [$box yMax] + $halo_y && [$r yMax] > [$box yMin] - $halo_y} {
            set inside 1
        }
    }
    check {!$inside} "rows reach into the halo of [$macro getName]"
}
foreach macro $macros {
    if {![string match fakeram* [[$macro getMaster] getName]]} {
        continue
    }
    # The kit's RAMs have every pin on their left edge, which faces east once mirrored.
    set box [$macro getBBox]
    set facing_east [expr {[$macro getOrient] in {MY R180}}]
    set room [um [expr {$facing_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]]
    foreach other $macros {
        set o [$other getBBox]
        if {$other eq $macro || [$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} {
            continue
        }
        if {$facing_east && [$o xMin] >= [$box xMax]} {
            set room [expr {min($room, [um [expr {[$o xMin] - [$box xMax]}]])}]
        } elseif {!$facing_east && [$o xMax] <= [$box xMin]} {
            set room [expr {min($room, [um [expr {[$box xMin] - [$o xMax]}]])}]
        }
    }
    check {$room >= 15.0} [format "%.1f um of cells in front of the pins of %s, 15 needed" $room [$macro getName]]
}

# Pin sides
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $distances] 0
}
set sides {
    hrw_lane {in_* west out_* west rq_* east rs_* east}
    hrw_rules {l0_* west l1_* west l2_* east l3_* east tbl_* north}
    hrw_top {ing0_* west ing1_* west egr0_* west egr1_* west ing2_* east ing3_* east egr2_* east egr3_* east ahb_* north core_clk north hclk north}
}
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    foreach {pattern side} [dict get $sides $level] {
        if {[string match $pattern [$bterm getName]] && [edge_of $bterm] ne $side} {
            lappend misplaced [$bterm getName]
        }
    }
}
check {$unplaced == 0} "$unplaced pins are not placed"
check {![llength $misplaced]} "[llength $misplaced] pins off their side, such as [lindex $misplaced 0]"

# Macro orientations and places
proc inst_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    return NULL
}
switch $level {
    hrw_lane {
        # Placement puts a macro's pins on the routing tracks, which may leave it a few nanometres off an edge.
        set flush [ord::microns_to_dbu 0.05]
        foreach macro $macros {
            check {[$macro getOrient] eq "R0"} "[$macro getName] is [$macro getOrient], its pins must face west"
            set box [$macro getBBox]
            if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
                check {abs([$box xMax] - [$core xMax]) <= $flush} "byte RAM [$macro getName] is off the inner edge"
                check {abs([$box yMin] - [$core yMin]) <= $flush || abs([$box yMax] - [$core yMax]) <= $flush} "byte RAM [$macro getName] is not in a corner"
            } else {
                check {abs([$box yMin] - [$core yMin]) <= $flush} "descriptor RAM [$macro getName] is off the south edge"
            }
        }
    }
    hrw_rules {
        # A RAM against a side of the core faces the middle, where its bank's logic and the lane port bands are.
        set flush [ord::microns_to_dbu 0.05]
        foreach macro $macros {
            set box [$macro getBBox]
            set facing_east [expr {[$macro getOrient] in {MY R180}}]
            if {abs([$box xMin] - [$core xMin]) <= $flush} {
                check {$facing_east} "[$macro getName] is [$macro getOrient] against the west side, its pins must face east"
            } elseif {abs([$box xMax] - [$core xMax]) <= $flush} {
                check {!$facing_east} "[$macro getName] is [$macro getOrient] against the east side, its pins must face west"
            }
        }
    }
    hrw_top {
        foreach {name wanted} {u_lane0 R0 u_lane1 MX u_lane2 MY u_lane3 R180 u_rules R0} {
            set inst [inst_named $name]
            check {$inst ne "NULL" && [$inst getOrient] eq $wanted} "$name must be placed $wanted"
        }
        set rules [[inst_named u_rules] getBBox]
        set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
        check {abs(([$rules xMin] + [$rules xMax]) / 2.0 - $middle) <= [ord::microns_to_dbu 1.0]} "the rule partition is not centered"
        foreach {west east} {u_lane0 u_lane2 u_lane1 u_lane3} {
            check {[[[inst_named $west] getBBox] xMax] <= [$rules xMin]} "$west is not west of the rule partition"
            check {[[[inst_named $east] getBBox] xMin] >= [$rules xMax]} "$east is not east of the rule partition"
        }
    }
}

# Scan chains: from each scan input through SI and QN to a scan output
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set net "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set net [$input getNet]
            }
        }
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clock ""
    set ends ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set flop [$iterm getInst]
                incr length
                if {$clock eq ""} {
                    set clock [clock_port [$flop findITerm CLK]]
                } elseif {[clock_port [$flop findITerm CLK]] ne $clock} {
                    lappend failures "chain from [$bterm getName] mixes clocks"
                }
                set next [[$flop findITerm QN] getNet]
            }
        }
        if {$next eq "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    foreach out [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {
                        set ends [$out getName]
                    }
                }
            }
            foreach out [$net getBTerms] {
                set ends [$out getName]
            }
        }
        set net $next
    }
    if {$length > 0} {
        check {[string match {scan_out*} $ends]} "chain from [$bterm getName] ends at no scan output"
        dict lappend lengths $clock $length
        incr chained $length
    }
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops are in chains"
dict for {clock count} [dict get $target chains] {
    set found [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    check {[llength $found] == $count} "[llength $found] chains on $clock, $count wanted"
    if {[llength $found]} {
        set spread [expr {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found]}]
        check {$spread <= 1} "chains on $clock differ by $spread flops"
    }
}

# Routing layers
set top_layer [dict get $target top_layer]
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "flow setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), $top_layer wanted"
set tech [[ord::get_db] getTech]
set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
                lappend high [$net getName]
            }
        }
    }
}
check {![llength $high]} "pins or straps above $top_layer: [lsort -unique $high]"

foreach failure $failures {
    puts "FAIL: $failure"
}
puts "$level: [llength $failures] failed, $passes passed"
if {[llength $failures]} {
    exit 1
}
