# Libraries, constraints and wire values for one stage of a level

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
