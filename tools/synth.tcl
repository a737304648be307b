# gatesyn script for one level; settings come from the environment (tools/tools.mk)

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# Libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, and the x1p/xp cells are barred by the platform for congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Registers stay as written, each with its source polarity, so that sign-off and
# the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(VERILOG_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates that hrw_clock_gate instantiates stay, even where an enable is constant.
set_dont_touch [get_cells -hierarchical -quiet u_icg]

synthesize -stages $::env(STAGES_DIR)

report_results
report_cell_usage -flat
write_netlist $results/$top.v
