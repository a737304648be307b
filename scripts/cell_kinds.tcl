# Cells of one stage's database by kind, for the growth from synthesis to the finished layout

read_db $::env(STAGE_INPUT)

# Synthesis names its cells _N_ or by their register, and the layout names the cells it adds by purpose.
set kinds {
    {port_buffers {^(input[0-9]|output[0-9]|port_buffer_)}}
    {scan_out_buffers {^scan}}
    {clock_tree {^(clkbuf|clkload|hclk_root_delay)}}
    {hold_buffers {^hold[0-9]}}
    {repair {^(rebuffer|remap|load_slew|wire|max_|split|gate_clone)}}
    {synthesized {^(_[0-9]+_$|.*[.$\\[])}}
}

set counts [dict create cells 0]
foreach entry $kinds {
    dict set counts [lindex $entry 0] 0
}
dict set counts other 0

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::env(TAP_CELL_NAME)} {
        continue
    }
    dict incr counts cells
    set name [$inst getName]
    set kind other
    foreach entry $kinds {
        if {[regexp [lindex $entry 1] $name]} {
            set kind [lindex $entry 0]
            break
        }
    }
    dict incr counts $kind
}

puts "stage [file rootname [file tail $::env(STAGE_INPUT)]]"
dict for {kind count} $counts {
    puts "$kind $count"
}
