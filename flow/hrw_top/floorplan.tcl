# Top outline, built around the partitions

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set lane [$db findMaster hrw_lane]
set rules [$db findMaster hrw_rules]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set rules_width [ord::dbu_to_microns [$rules getWidth]]
set rules_height [ord::dbu_to_microns [$rules getHeight]]

# Two lanes stacked beside the rule partition leave the channel between them.
set lane_channel [expr {$rules_height - 2 * $lane_height}]
if {$lane_channel < 0 || $lane_channel > $::env(CHANNEL_LIMIT)} {
    error [format "the channel between stacked lanes would be %.2f um" $lane_channel]
}

# Core: side strip, lane column, channel, rule partition, channel, lane column, side strip;
# the north strip above the rule partition's height.
set width [expr {2 * ($::env(SIDE_STRIP) + $lane_width + $::env(CHANNEL)) + $rules_width}]
set height [expr {$rules_height + $::env(NORTH_STRIP)}]

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, lane channel %.2f um" \
    $width $height $die_width $die_height $lane_channel]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

write_db $::env(STAGE_OUTPUT)
