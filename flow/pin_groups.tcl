# Pin placement by interface group, shared by every level

# Ports that match the patterns, in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary -unique $names]
}

# Spreads ports evenly over one stretch of a die edge, on the kit's pin layers, in
# ascending bit order from the lower coordinate, or descending where the group faces a flipped block
proc place_group {patterns edge from to {order ascending}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]
    set ports [ports_of $patterns]
    if {$order eq "descending"} {
        set ports [lreverse $ports]
    }
    set step [expr {double($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west { set layer $::env(IO_PLACER_H); set location [list 0 $position] }
            east { set layer $::env(IO_PLACER_H); set location [list $die_width $position] }
            south { set layer $::env(IO_PLACER_V); set location [list $position 0] }
            north { set layer $::env(IO_PLACER_V); set location [list $position $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
