# Parasitics by the open extractor, in a session of its own (see extract.tcl), from a DEF of the
# layout as it stands
proc extract_wires {spef} {
    set def [file rootname $spef].extract.def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/extract.tcl \
        > [file rootname $spef].extract.log 2>@1
    file delete $def
}
