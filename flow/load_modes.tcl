# Every mode at the slow and the fast corner in one session, on the wires as the sign-off extraction
# reads them, so that a repair made for one mode is timed in all of them

foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/wires.tcl

# Libraries by corner: the kit's and the partitions' views carry the corner in their names, and the
# RAMs have one typical view that serves both.
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[regexp {_SS_|_slow$} $name]} {
        lappend slow_libs $name
    } elseif {[regexp {_FF_|_fast$} $name]} {
        lappend fast_libs $name
    } else {
        lappend slow_libs $name
        lappend fast_libs $name
    }
}

# The wires and then the modes, since the port delays count from the built tree and its wires. A
# second call adds scenes on newer wires to the same modes.
proc load_modes {spef {suffix ""}} {
    global slow_libs fast_libs
    read_spef -name wires$suffix $spef
    foreach mode $::env(TIMING_MODES) {
        set_mode $mode
        define_scene ${mode}_slow$suffix -mode $mode -liberty $slow_libs -spef wires$suffix
        define_scene ${mode}_fast$suffix -mode $mode -liberty $fast_libs -spef wires$suffix
    }
    if {$suffix eq ""} {
        set ::clock_tree_built 1
        foreach mode $::env(TIMING_MODES) {
            read_sdc -mode $mode constraints/$::env(DESIGN_NAME).$mode.sdc
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::env(TIMING_MODES) 0]
}

# Worst setup and hold of each mode and corner, in ps
proc report_modes {title file {suffix ""}} {
    set lines {}
    foreach mode $::env(TIMING_MODES) {
        foreach corner {slow fast} {
            set scene ${mode}_$corner$suffix
            lappend lines [format "%s %-8s %-5s setup_wns_ps %8.1f setup_tns_ps %9.1f hold_wns_ps %7.1f hold_tns_ps %8.1f" \
                $title $mode $corner [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    puts [join $lines \n]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}
