# Trial, not part of the flow: route again the nets around the router's markers on a routed top
#
# Written for the shorts that the last hold repair left at the top in run release-7 (commit 9d5fac1), and run
# on copies of that layout after its last hold repair (runs reroute-3 to reroute-5, runs/release.rst). The layout
# that the flow builds now routes clean, so nothing calls this script; ``make reroute-trial`` runs it on a
# database and a router report that it is given, and writes a copy, never the flow's own files.
#
# TRIAL_INPUT    routed database, e.g. a copy of build/pnr/hrw_top/5_5_hold.odb of commit 9d5fac1
# TRIAL_MARKERS  the router's report of that stage (build/pnr/hrw_top/reports/5_5_hold_drc.rpt)
# TRIAL_MARGIN   um around each marker: the wires of every net with a shape that near are destroyed; "all"
#                destroys the wires of every net but the clock nets and routes them from a new global route
# TRIAL_OUTPUT   folder for the new report and database

read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(TRIAL_MARGIN)
file mkdir $::env(TRIAL_OUTPUT)

proc is_clock {net} {
    expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}
}

# Marker boxes, widened by the margin
set boxes {}
set file [open $::env(TRIAL_MARKERS)]
while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set grow [expr {$margin eq "all" ? 0 : $margin}]
        lappend boxes [list [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
            [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
    }
}
close $file
if {![llength $boxes]} {
    error "no marker in $::env(TRIAL_MARKERS)"
}
puts "Markers before: [llength $boxes]"

proc near_markers {wire boxes} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                return 1
            }
        }
    }
    return 0
}

set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [is_clock $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {$margin eq "all" || [near_markers $wire $boxes]} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "Wires destroyed: $destroyed nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$margin eq "all"} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    global_route -congestion_iterations 50
}
set report $::env(TRIAL_OUTPUT)/reroute_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1

set markers 0
set file [open $report]
while {[gets $file line] >= 0} {
    if {[string match violation* $line]} {
        incr markers
    }
}
close $file
puts "Markers after: $markers"
write_db $::env(TRIAL_OUTPUT)/reroute.odb
