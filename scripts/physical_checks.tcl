# Utilization, channels, SLVT share and clock slew of one finished level, against the specification

set input $::env(CHECK_INPUT)
set results {}

proc result {verdict text} {
    lappend ::results $verdict
    puts "$verdict: $text"
}

proc um {value} {
    ord::dbu_to_microns $value
}

# Clock-path slew limits in the level's constraints
# Only a literal value is taken, so a limit set through a variable fails as unmeasured.
set slew_limits {}
set unread_limits {}
foreach sdc $::env(SDC_FILES) {
    set in [open $sdc]
    foreach line [split [string map {"\\\n" " "} [read $in]] \n] {
        if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            continue
        }
        if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> value]} {
            dict lappend slew_limits $sdc $value
        } else {
            lappend unread_limits $sdc
        }
    }
    close $in
}

# Layout
# The slews need the timing views, which are read before the database.
if {[dict size $slew_limits]} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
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
set core [$block getCoreArea]

# Instances by kind
# Fill and decap cells are left out of every count. Taps count in the area but not as cells.
# The kit names its SLVT cells with the suffix _SL.
set macros {}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isFiller] || $name in $::env(FILL_CELLS)} {
        continue
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {$name ne $::env(TAP_CELL_NAME)} {
            incr cells
            if {[regexp {SLVT|_SL$} $name]} {
                incr slvt
            }
        }
    }
}

# Utilization of a partition
set utilization_targets {hrw_lane 48 hrw_rules 55}
set tolerance 1.0
if {[dict exists $utilization_targets $level]} {
    set macro_area 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set macro_area [expr {$macro_area + [um $overlap_x] * [um $overlap_y]}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set target [dict get $utilization_targets $level]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
    result $verdict [format "utilization %.2f%% (cells, taps and macros over the core), target %d%% within %.0f point;\
        cells and taps over the core less macros %.2f%% (%.1f of %.1f um2)" \
        $utilization $target $tolerance $density $cell_area [expr {$core_area - $macro_area}]]
}

# Channels between partitions
# Two partitions face each other across a channel when they overlap along one axis and no third lies between them.
# The bound is the specification's limit or the floorplan's, whichever is tighter.
if {$level eq "hrw_top"} {
    set limit [expr {min(10.0, $::env(CHANNEL_LIMIT))}]
    set channels 0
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
                set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                    [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
            } elseif {$overlap_x > 0 && $overlap_y <= 0} {
                set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                    [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
            } else {
                continue
            }
            lassign $gap x_low y_low x_high y_high
            set blocked 0
            foreach third $macros {
                set c [$third getBBox]
                if {$third ne $first && $third ne $second && [$c xMin] < $x_high && [$c xMax] > $x_low
                    && [$c yMin] < $y_high && [$c yMax] > $y_low} {
                    set blocked 1
                }
            }
            if {$blocked} {
                continue
            }
            incr channels
            set width [um [expr {$overlap_x <= 0 ? -$overlap_x : -$overlap_y}]]
            set verdict [expr {$width <= $limit ? "PASS" : "FAIL"}]
            result $verdict [format "channel between %s and %s %.2f um wide, at most %.1f um" \
                [$first getName] [$second getName] $width $limit]
        }
    }
    if {!$channels} {
        result FAIL "no channel found between the [llength $macros] partitions"
    }
}

# SLVT share
set slvt_limit 35.0
if {$cells} {
    set share [expr {100.0 * $slvt / $cells}]
    result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] \
        [format "SLVT cells %d of %d (%.2f%%), at most %.0f%%" $slvt $cells $share $slvt_limit]
} else {
    result FAIL "SLVT share: the level has no standard cells to count"
}

# Clock slew
if {[llength $unread_limits]} {
    result FAIL "clock slew: the clock-path transition limit in [lsort -unique $unread_limits] is no plain number"
} elseif {![dict size $slew_limits]} {
    result N/A "clock slew: no constraint file of $level sets a clock-path max transition ([llength $::env(SDC_FILES)] read)"
} else {
    # The slews on the tree hang on the cells and wires alone, so the first file's constraints serve,
    # held to the tightest limit that any mode sets.
    set limit [tcl::mathfunc::min {*}[concat {*}[dict values $slew_limits]]]
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc [lindex [dict keys $slew_limits] 0]
    set_propagated_clock [all_clocks]
    set worst 0.0
    set worst_pin ""
    set pins 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr pins
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {!$pins} {
        result FAIL "clock slew: no clock-tree pin found"
    } else {
        result [expr {$worst <= $limit ? "PASS" : "FAIL"}] \
            [format "clock slew %.1f ps at %s, worst of %d clock-tree pins, at most %s ps" $worst $worst_pin $pins $limit]
    }
}

# Hold buffers in front of RAM inputs, reported only: the RAM clocks are placed so that the RAMs' 50 ps
# hold is met mostly by skew. A buffer counts if it was inserted for hold and drives a RAM input, alone
# or through further hold buffers.
set ram_pins 0
set hold_cells 0
set padded_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match hrw_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr ram_pins
        set chain 0
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} {
                break
            }
            incr chain
            set net [[$driver findITerm A] getNet]
        }
        if {$chain} {
            incr padded_pins
            incr hold_cells $chain
        }
    }
}
if {$ram_pins} {
    puts [format "INFO: hold buffers at RAM inputs: %d on %d of %d RAM input pins" $hold_cells $padded_pins $ram_pins]
}

set passed [llength [lsearch -all $results PASS]]
set failed [llength [lsearch -all $results FAIL]]
set not_applicable [llength [lsearch -all $results N/A]]
puts "$level: $passed passed, $failed failed, $not_applicable not applicable"
if {$failed} {
    exit 1
}
