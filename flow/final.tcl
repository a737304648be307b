# Final database, DEF, netlist and parasitics, with the timing of both corners

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_summary.tcl

set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $final.v

# Timing
read_extracted $final.spef
read_constraints
write_sdc $final.sdc

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.txt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/final_clock_skew.txt
write_stage_summary 6_final
