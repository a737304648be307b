# Hold buffers of a layout, counted by the kind of pin that they delay

read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_hold_buffer {inst} {
    expr {[string match hold* [$inst getName]] && [is_buffer $inst]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# First cell ahead of a chain of buffers, or "" for a port
proc source_of {inst} {
    while {[is_buffer $inst]} {
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
    }
    return $inst
}

# Pins behind a chain of buffers
proc sinks_of {inst} {
    set sinks {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[is_buffer [$iterm getInst]]} {
                lappend sinks {*}[sinks_of [$iterm getInst]]
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend sinks port
    }
    return $sinks
}

# Whether a register's clock comes through a clock gate
set gated_nets [dict create]
proc is_gated {net} {
    global gated_nets
    if {[dict exists $gated_nets [$net getName]]} {
        return [dict get $gated_nets [$net getName]]
    }
    set driver [driver_of $net]
    set gated 0
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            set gated [is_gated [$input getNet]]
        }
    }
    dict set gated_nets [$net getName] $gated
    return $gated
}

# Names of the hold buffers that an earlier stage already had
set earlier {}
if {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""} {
    set list [open $::env(HOLD_EARLIER)]
    set earlier [dict create]
    foreach name [split [read $list] \n] {
        dict set earlier $name 1
    }
    close $list
}

proc kind_of {sink source} {
    if {$sink eq "port"} {
        return "output port"
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    set pin [[$sink getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            return "RAM input"
        }
        return "partition input"
    }
    if {$source ne "" && [[$source getMaster] isBlock] && ![string match fakeram* [[$source getMaster] getName]]} {
        return "partition output"
    }
    if {$pin eq "SI"} {
        return "scan input"
    }
    if {$source eq ""} {
        return "input port"
    }
    if {[string match ICG* [$master getName]]} {
        return "clock-gate enable"
    }
    if {[regexp {sync|cdc} [$inst getName]]} {
        return "crossing"
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [is_gated [$clock getNet]]} {
        return "D behind clock gate"
    }
    if {$clock ne "NULL"} {
        return "D, free clock"
    }
    return "other"
}

set counts [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set stage "flow"
    if {[llength $earlier] > 0 && ![dict exists $earlier [$inst getName]]} {
        set stage "last"
    }
    set source [source_of $inst]
    set kinds [lsort -unique [lmap sink [sinks_of $inst] { kind_of $sink $source }]]
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict incr counts "$stage|$kind"
}

if {[info exists ::env(HOLD_NAMES)]} {
    set list [open $::env(HOLD_NAMES) w]
    foreach inst [$block getInsts] {
        if {[is_hold_buffer $inst]} {
            puts $list [$inst getName]
        }
    }
    close $list
}

set total 0
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] stage kind
    puts [format "hold_buffers %-6s %-20s %6d" $stage $kind [dict get $counts $key]]
    incr total [dict get $counts $key]
}
puts "hold_buffers total $total"
