# Top pins: each lane's streams and scan chains on the die edge beside that lane's own pins, AHB-Lite
# and clocks north

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pin_groups.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Height span of a placed partition's pins that match a pattern
proc pin_span {instance pattern} {
    set inst [[ord::get_db_block] findInst $instance]
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend low [ord::dbu_to_microns [$box yMin]]
            lappend high [ord::dbu_to_microns [$box yMax]]
        }
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# Streams
# Lanes 1 and 3 are flipped, so their stream pins run in descending bit order from south to north
# and the die pins follow them.
foreach lane {0 1 2 3} {
    set edge [expr {$lane < 2 ? "west" : "east"}]
    set order [expr {$lane % 2 ? "descending" : "ascending"}]
    lassign [pin_span u_lane$lane in_*] from to
    place_group [list ing${lane}_*] $edge $from $to $order
    lassign [pin_span u_lane$lane out_*] from to
    place_group [list egr${lane}_*] $edge $from $to $order
}

# Scan chains of the partitions
# Each lane's four chains enter and leave beside the lane's own scan pins, and the rule partition's
# above its own at the partition's north-west corner, so that no chain crosses the die between a port
# and its partition.
proc chain_ports {first count} {
    set names {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

foreach lane {0 1 2 3} {
    set edge [expr {$lane < 2 ? "west" : "east"}]
    set order [expr {$lane % 2 ? "descending" : "ascending"}]
    lassign [pin_span u_lane$lane scan_*] from to
    place_group [chain_ports [expr {4 * $lane}] 4] $edge $from $to $order
}

set rules_left [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_rules] getBBox] xMin]]
place_group [chain_ports 16 4] north [expr {$rules_left + 0.5}] [expr {$rules_left + 3.5}]

# North edge
# The clocks enter in the middle, with the AHB-Lite port to the west of them, above the rule
# partition's table port, and resets, test controls and the ends of the top's chains that meet
# in the north strip to the east.
set middle [expr {$die_width / 2}]
place_group {core_clk hclk} north [expr {$middle - 1}] [expr {$middle + 1}]
place_group {ahb_*} north [expr {$rules_left + 4}] [expr {$middle - 4}]
place_group {core_rst_n hresetn scan_en test_mode scan_out[20] scan_in[21] scan_in[22] scan_out[22]} north \
    [expr {$middle + 4}] [expr {$middle + 30}]

# Top chains
# The two core_clk chains walk up the west strip, along the north strip and down the east strip, so the
# first starts at the south end of the west edge and the second ends at the south end of the east edge.
place_group {scan_in[20]} west 0.5 2.5
place_group {scan_out[21]} east 0.5 2.5

write_db $::env(STAGE_OUTPUT)
