# hrw_rules, functional mode at the 1.04 GHz revision (times in ps, capacitance in fF)
# Written by eco/revision_sdc.sh from constraints/hrw_rules.func.sdc; edit the base, then run make revision-constraints.

# Clock
set core_period 961.5
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Mode
# Functional mode holds the clock-gate test enables and the scan muxes off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The RAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
# The top times each partition output pin against the cells' 320 ps slew limit, and an output
# buffer may stand far from its pin, so the partition holds its output wires to that limit.
set_max_transition 320 [all_outputs]

# Port budgets
# Each side of a partition boundary gets 40% of the period and the channel 20%,
# so every port sees 60% of the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.60 * $core_period}]

# Lookups from the lanes
set lookup_inputs [get_ports {l*_rq_valid* l*_rq_key* l*_rq_tag*}]
set lookup_outputs [get_ports {l*_rq_ready* l*_rs_valid* l*_rs_tag* l*_rs_hit* l*_rs_rule* l*_rs_string*}]
set_input_delay {*}$outside -max $port_budget $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max $port_budget $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# Table port from the top's core side
set table_inputs [get_ports {tbl_valid tbl_op* tbl_key* tbl_row* tbl_rule* tbl_string*}]
set table_outputs [get_ports {tbl_ready tbl_done tbl_status* tbl_rdata* tbl_busy}]
set_input_delay {*}$outside -max $port_budget $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_output_delay {*}$outside -max $port_budget $table_outputs
set_output_delay {*}$outside -min 0 $table_outputs

# Reset and test
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set control_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
