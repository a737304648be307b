# Rule partition RAMs: bank rows at the two ends, one string RAM in each port band,
# two rule RAMs in the middle

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set center [expr {($core_left + $core_right) / 2}]

# RAMs by bank
foreach inst [$block getInsts] {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        continue
    }
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set rule_ram($bank) $inst }
        fakeram7_64x256 { set string_ram($bank) $inst }
    }
}
if {[array size rule_ram] != 4 || [array size string_ram] != 4} {
    error "expected four rule RAMs and four string RAMs, found [array size rule_ram] and [array size string_ram]"
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Every bank's responses go to all four lanes, so about 1,300 nets run from the south port band
# to the north one. The string RAMs are kept out of the band between the two, which leaves only a
# rule RAM's width of M2 to M4 blocked across it.

# RAM pins lie on M4 tracks only if the RAM's origin does, or for a RAM flipped north to south,
# half a pitch above.
set m4_pitch 0.048
set flip_offset [expr {$m4_pitch / 2}]

# A port-band RAM stands on an end-row RAM. Abutted, the corner pins of whichever RAM faces across
# the joint have their M4 wires run along the other RAM's edge and break spacing, so the two rows
# are kept ten tracks apart.
set stack_gap [expr {10 * $m4_pitch}]

# South bank row: string RAM 3 on the west edge and rule RAM 3 on the east edge, pins facing each
# other. The south RAMs are flipped so that their read pins, at the low end of the pin edge, face
# north, where most of their loads are.
place_macro -macro_name [$string_ram(3) getName] -orientation R180 \
    -location [list $core_left [expr {$core_bottom + $flip_offset}]]
place_macro -macro_name [$rule_ram(3) getName] -orientation MX \
    -location [list [expr {$core_right - [width_of $rule_ram(3)]}] [expr {$core_bottom + $flip_offset}]]

# South port band: string RAM 2 between the lane 1 and lane 3 registers, pins west
set y [expr {$core_bottom + $flip_offset + [height_of $string_ram(3)] + $stack_gap}]
place_macro -macro_name [$string_ram(2) getName] -orientation MX \
    -location [list [expr {$center - [width_of $string_ram(2)] / 2}] $y]
set south_band_top [expr {$y + [height_of $string_ram(2)]}]

# North bank row: string RAM 0 on the east edge and rule RAM 0 on the west edge
set y [expr {$core_top - [height_of $string_ram(0)]}]
place_macro -macro_name [$string_ram(0) getName] -orientation R0 \
    -location [list [expr {$core_right - [width_of $string_ram(0)]}] $y]
place_macro -macro_name [$rule_ram(0) getName] -orientation MY \
    -location [list $core_left [expr {$core_top - [height_of $rule_ram(0)]}]]

# North port band: string RAM 1 between the lane 0 and lane 2 registers, pins east
set y [expr {$y - $stack_gap - [height_of $string_ram(1)]}]
place_macro -macro_name [$string_ram(1) getName] -orientation MY \
    -location [list [expr {$center - [width_of $string_ram(1)] / 2}] $y]
set north_band_bottom $y

# Middle band: rule RAM 2 low on the east edge and rule RAM 1 high on the west edge, with three
# about equal gaps
set gap [expr {($north_band_bottom - $south_band_top - [height_of $rule_ram(2)] - [height_of $rule_ram(1)]) / 3}]
set tracks [expr {round(($south_band_top + $gap - $core_bottom) / $m4_pitch)}]
place_macro -macro_name [$rule_ram(2) getName] -orientation R0 \
    -location [list [expr {$core_right - [width_of $rule_ram(2)]}] [expr {$core_bottom + $tracks * $m4_pitch}]]
set tracks [expr {round(($north_band_bottom - $gap - [height_of $rule_ram(1)] - $core_bottom) / $m4_pitch)}]
place_macro -macro_name [$rule_ram(1) getName] -orientation MY \
    -location [list $core_left [expr {$core_bottom + $tracks * $m4_pitch}]]

write_db $::env(STAGE_OUTPUT)
