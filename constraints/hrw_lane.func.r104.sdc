# hrw_lane, functional mode at the 1.04 GHz revision (times in ps, capacitance in fF)
# Written by eco/revision_sdc.sh from constraints/hrw_lane.func.sdc; edit the base, then run make revision-constraints.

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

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

# Ingress from the top's steering flops
set ingress_inputs [get_ports {in_hdr_tdata* in_hdr_tkeep* in_hdr_tlast in_hdr_tuser* in_hdr_tvalid in_desc_data* in_desc_valid}]
set ingress_outputs [get_ports {in_hdr_tready in_desc_ready}]
set_input_delay {*}$outside -max $port_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $port_budget $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Egress to the top's output flops
set egress_inputs [get_ports out_tready]
set egress_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid}]
set_input_delay {*}$outside -max $port_budget $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max $port_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Rule lookups to and from the rule partition
set rule_inputs [get_ports {rq_ready* rs_valid* rs_tag* rs_hit* rs_rule* rs_string*}]
set rule_outputs [get_ports {rq_valid* rq_key* rq_tag*}]
set_input_delay {*}$outside -max $port_budget $rule_inputs
set_input_delay {*}$outside -min 0 $rule_inputs
set_output_delay {*}$outside -max $port_budget $rule_outputs
set_output_delay {*}$outside -min 0 $rule_outputs

# Event pulses to the counters
set event_outputs [get_ports ev_pulse*]
set_output_delay {*}$outside -max $port_budget $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Reset and test
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set control_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
