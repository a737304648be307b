# Scan chains reordered by clock tree leaf
# The chains are stitched by location before the tree exists, so almost every step from one flop to
# the next crosses between two leaf nets of the tree. Such a step sees the skew and the on-chip
# variation of two branches, and at the fast corner about half of them needed a hold buffer. Each
# chain keeps its flops, its scan input and its scan output, but now takes its flops leaf net by
# leaf net, so that only the steps between leaf nets see skew.

set block [ord::get_db_block]

# Scan flop whose QN reaches this input pin through buffers, or "" for any other driver
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFHx[0-9]_} $master] && [[$driver getMTerm] getName] eq "QN"} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A chain must not end on the first stage of a synchronizer, whose output settles late.
proc safe_ending {chain} {
    set last [lindex $chain end]
    if {[string match *stage1* [$last getName]] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

# Output net of a pin, created if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Chains as traced through the layout
set flops {}
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
        lappend heads $inst
    } elseif {[dict exists $next $source]} {
        error "scan reorder: [$source getName] feeds two scan inputs"
    } else {
        dict set next $source $inst
    }
}

# The buffer in front of each scan output
set tail_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]]} {
        set pin [$inst findITerm A]
        dict set tail_pins [scan_source $pin] $pin
    }
}

set reordered 0
set unloaded {}
set chain_steps 0
set leaf_steps 0
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
    }
    set tail [lindex $chain end]
    if {![dict exists $tail_pins $tail]} {
        error "scan reorder: the chain from [$head getName] reaches no scan output buffer"
    }
    incr reordered [llength $chain]

    # Leaf nets, in the order of the mean position of their flops along the old chain
    set members [dict create]
    set positions [dict create]
    set index 0
    foreach flop $chain {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend members $leaf $flop
        dict lappend positions $leaf $index
        incr index
    }
    set keyed {}
    dict for {leaf indices} $positions {
        lappend keyed [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $leaf]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend order {*}[dict get $members [lindex $entry 1]]
    }
    set order [safe_ending $order]
    incr leaf_steps [expr {[dict size $members] - 1}]
    incr chain_steps [expr {[llength $chain] - 1}]

    # Stitch again
    set head_net [[$head findITerm SI] getNet]
    foreach flop $chain {
        set pin [$flop findITerm SI]
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend unloaded [[$iterm getInst] getName]
            }
        }
        $pin disconnect
    }
    [[lindex $order 0] findITerm SI] connect $head_net
    foreach previous [lrange $order 0 end-1] following [lrange $order 1 end] {
        [$following findITerm SI] connect [output_net $previous QN]
    }
    set tail_pin [dict get $tail_pins $tail]
    $tail_pin disconnect
    $tail_pin connect [output_net [lindex $order end] QN]
}
if {$reordered != [llength $flops]} {
    error "scan reorder: [llength $flops] scan flops, but $reordered on chains"
}

# Buffers that drove only old steps, and the buffers in front of them that are left driving nothing
set removed 0
while {[llength $unloaded] > 0} {
    set inst [$block findInst [lindex $unloaded 0]]
    set unloaded [lrange $unloaded 1 end]
    if {$inst eq "NULL"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend unloaded [[$iterm getInst] getName]
        }
    }
}

puts "Scan reorder: [llength $heads] chains, [llength $flops] flops, $leaf_steps of $chain_steps steps between leaf nets, $removed buffers removed"
