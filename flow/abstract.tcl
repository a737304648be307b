# Views of a placed partition for the top: LEF abstract and a timing model of one corner

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Every layer that the partition uses is blocked whole, so the top routes only above it.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
write_timing_model -library_name [file rootname [file tail $::env(ABSTRACT_LIB)]] $::env(ABSTRACT_LIB)
