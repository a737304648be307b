# Views of a routed partition for the top: LEF abstract and a timing model of one corner

# The model is written with the built tree and the extracted wires, so that its arcs and
# clock tree paths carry the partition's own insertion delay.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(ABSTRACT_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every layer that the partition uses is blocked whole, so the top routes only above it.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
write_timing_model -library_name [file rootname [file tail $::env(ABSTRACT_LIB)]] $::env(ABSTRACT_LIB)
