# Lane RAMs, drawn as the west lane (outer edge west, rule partition to the east)

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set byte_rams {}
set descriptor_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend byte_rams $inst }
        fakeram7_256x32 { lappend descriptor_rams $inst }
    }
}
if {[llength $byte_rams] != 2 || [llength $descriptor_rams] != 1} {
    error "expected two byte RAMs and one descriptor RAM, found [llength $byte_rams] and [llength $descriptor_rams]"
}
set byte_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $byte_rams]

# Byte RAMs
# Both sit in the inner corners with their pins facing west, so the rule port
# group between them on the inner edge reaches the edit logic directly.
lassign $byte_rams north_ram south_ram
set ram_width [ord::dbu_to_microns [[$north_ram getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[$north_ram getMaster] getHeight]]
place_macro -macro_name [$north_ram getName] -orientation R0 \
    -location [list [expr {$core_right - $ram_width}] [expr {$core_top - $ram_height}]]
place_macro -macro_name [$south_ram getName] -orientation R0 \
    -location [list [expr {$core_right - $ram_width}] $core_bottom]

# Descriptor RAM
# On the south edge next to the ingress pins, with room for the descriptor logic
# between its pin edge and the outer edge.
set descriptor_ram [lindex $descriptor_rams 0]
place_macro -macro_name [$descriptor_ram getName] -orientation R0 \
    -location [list [expr {$core_left + $::env(RAM_PIN_CLEARANCE) + $::env(MACRO_ROWS_HALO_X)}] $core_bottom]

write_db $::env(STAGE_OUTPUT)
