# Outline, rows and tracks

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Area that global placement will see
# Every flop becomes its scan twin and every signal port gets a buffer, so both
# are counted here to make the placed utilization come out at the target.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_$flavor]
        set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set port_buffer [$db findMaster $::env(PORT_BUFFER_CELL)]
set port_buffer_area [expr {[ord::dbu_to_microns [$port_buffer getWidth]] * [ord::dbu_to_microns [$port_buffer getHeight]]}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr ports
    }
}
set cell_area [expr {$cell_area + $ports * $port_buffer_area}]

# Timing-driven placement buffers and sizes the netlist; its measured growth is allowed for too.
set cell_area [expr {$cell_area * (1 + $::env(PLACE_AREA_ALLOWANCE) / 100.0)}]

# Core width from the utilization target at a fixed height
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set height $::env(CORE_HEIGHT)
set rows [expr {round($height / $row_height)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# A frozen outline gives CORE_WIDTH; until then the width follows the netlist.
if {[info exists ::env(CORE_WIDTH)]} {
    set width $::env(CORE_WIDTH)
} else {
    set width [expr {($cell_area + $macro_area) / $utilization / $height}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set taps [expr {$rows * (2 + $width / (2 * $::env(TAP_DISTANCE)))}]
        set width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $height}]
    }
    set width [expr {ceil($width / $site_width) * $site_width}]
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $width $height $die_width $die_height $cell_area $macro_area]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

write_db $::env(STAGE_OUTPUT)
