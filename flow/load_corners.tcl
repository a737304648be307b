# Libraries of the slow and fast corners, the layout and its wire values

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Behind the tree the port delays count from a register near the mean clock arrival,
# which is chosen as the constraints are read. Each stage reads them only once its wire
# parasitics are in, since without them the choice can land on a register 60 ps early.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Extracted parasitics for both corners, from the kit's one set of extraction rules
source $::env(FLOW_DIR)/wires.tcl

proc read_extracted {spef} {
    extract_wires $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

if {![info exists ::env(CLOCK_TREE_BUILT)]} {
    read_sdc $::env(SDC_FILE)
}
