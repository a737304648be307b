# Rule partition RAMs: one column in the middle, bank pairs kept together

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set center [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]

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

# The column, north to south: rule RAMs 0 and 1 back to back, string RAMs 0 to 3, rule RAMs 2 and 3.
# Even banks face west and odd banks east, so every bank's logic sits beside its own pair of RAMs.
set column_height [expr {[height_of $rule_ram(0)] + 4 * [height_of $string_ram(0)] + [height_of $rule_ram(2)]}]
set y [expr {($core_bottom + $core_top + $column_height) / 2}]

set y [expr {$y - [height_of $rule_ram(0)]}]
place_macro -macro_name [$rule_ram(0) getName] -orientation R0 \
    -location [list [expr {$center - [width_of $rule_ram(0)]}] $y]
place_macro -macro_name [$rule_ram(1) getName] -orientation MY \
    -location [list $center $y]

foreach bank {0 1 2 3} {
    set y [expr {$y - [height_of $string_ram($bank)]}]
    set orientation [expr {$bank % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$string_ram($bank) getName] -orientation $orientation \
        -location [list [expr {$center - [width_of $string_ram($bank)] / 2}] $y]
}

set y [expr {$y - [height_of $rule_ram(2)]}]
place_macro -macro_name [$rule_ram(2) getName] -orientation R0 \
    -location [list [expr {$center - [width_of $rule_ram(2)]}] $y]
place_macro -macro_name [$rule_ram(3) getName] -orientation MY \
    -location [list $center $y]

write_db $::env(STAGE_OUTPUT)
