# Top scan chains stitched by location after the first global placement, along the strips

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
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

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
}

# Order along the strips
# The top's flops sit in the west strip, the north strip and the east strip around the partitions, so a
# chain walks up the west strip, along the north strip and down the east strip, in bands that turn at
# each end. A chain then never jumps across the partitions.
proc strip_order {flops band} {
    set block [ord::get_db_block]
    set left {}
    set right {}
    set top {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend left [$box xMin]
            lappend right [$box xMax]
            lappend top [$box yMax]
        }
    }
    set left [tcl::mathfunc::min {*}$left]
    set right [tcl::mathfunc::max {*}$right]
    set top [tcl::mathfunc::max {*}$top]

    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$x < $left} {
            set strip 0
            set along $y
            set across $x
        } elseif {$x >= $right} {
            set strip 2
            set along [expr {$top - $y}]
            set across $x
        } else {
            set strip 1
            set along $x
            set across $y
        }
        set turn [expr {$along / $band}]
        lappend keyed [list $strip $turn [expr {$turn % 2 ? -$across : $across}] $flop]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 3 }]
}

# A chain must not end on the first stage of a synchronizer, whose output settles late.
proc safe_ending {chain} {
    set last [lindex $chain end]
    if {[string match *stage1* [$last getName]] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set chain_index $::env(SCAN_FIRST_CHAIN)
dict for {clock chains} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "no scan flops are clocked from $clock"
    }
    set flops [strip_order [dict get $domains $clock] $band]
    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$total / $chains + ($chain < $total % $chains)}]
        set members [safe_ending [lrange $flops $start [expr {$start + $length - 1}]]]
        incr start $length

        # Scan in
        set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
        set input_net [$scan_in getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $input_net
        }
        [[lindex $members 0] findITerm SI] connect $input_net

        # Flop to flop
        foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
            set output [$previous findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$previous getName]"]
                $output connect $net
            }
            [$next findITerm SI] connect $net
        }

        # Scan out, through a buffer of its own, in place of the constant that the RTL ties there
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        set output_net [$scan_out getNet]
        foreach iterm [$output_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[[$tie getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
                odb::dbInst_destroy $tie
            }
        }
        set last [lindex $members end]
        set last_output [$last findITerm QN]
        set last_net [$last_output getNet]
        if {$last_net eq "NULL"} {
            set last_net [odb::dbNet_create $block "scan_[$last getName]"]
            $last_output connect $last_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER_CELL)] "scan_out_buffer_$chain_index"]
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $output_net
        lassign [$last getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts "Chain $chain_index ($clock): $length flops"
        incr chain_index
    }
}

global_connect

write_db $::env(STAGE_OUTPUT)
# Open tools and sign-off read the placed design as DEF.
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_NETLIST)
