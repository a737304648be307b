# hrw_top, scan capture mode at the 1.04 GHz revision (times in ps, capacitance in fF)
# Written by eco/revision_sdc.sh from constraints/hrw_top.capture.sdc; edit the base, then run make revision-constraints.

# Clocks
set core_period 10000.0
set hclk_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Clock relation
# In test mode both clocks come from the tester at one period and in phase, so paths between them,
# the reset bypass included, are timed as ordinary single-cycle paths and need no exception.

# Mode
# Scan capture: clock gates held open, resets taken from the ports past their synchronizers,
# and scan muxes on D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, 40% of the period at every port
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
set core_budget [expr {0.40 * $core_period}]
set hclk_budget [expr {0.40 * $hclk_period}]

# Ingress from the parser
set ingress_inputs [get_ports {ing?_hdr_tdata* ing?_hdr_tkeep* ing?_hdr_tlast ing?_hdr_tuser* ing?_hdr_tvalid ing?_desc_data* ing?_desc_valid}]
set ingress_outputs [get_ports {ing?_hdr_tready ing?_desc_ready}]
set_input_delay {*}$core_outside -max $core_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $core_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress to the scheduler
set egress_inputs [get_ports egr?_tready]
set egress_outputs [get_ports {egr?_tdata* egr?_tkeep* egr?_tlast egr?_tuser* egr?_tvalid}]
set_input_delay {*}$core_outside -max $core_budget $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max $core_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AHB-Lite fabric
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$hclk_outside -max $hclk_budget $fabric_inputs
set_input_delay {*}$hclk_outside -min 0 $fabric_inputs
set_output_delay {*}$hclk_outside -max $hclk_budget $fabric_outputs
set_output_delay {*}$hclk_outside -min 0 $fabric_outputs

# Resets, test controls and scan
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_control_inputs [get_ports [concat core_rst_n scan_en test_mode $core_scan_in]]
set core_control_outputs [get_ports $core_scan_out]
set hclk_control_inputs [get_ports {hresetn scan_in[22]}]
set hclk_control_outputs [get_ports {scan_out[22]}]
set_input_delay {*}$core_outside -max $core_budget $core_control_inputs
set_input_delay {*}$core_outside -min 0 $core_control_inputs
set_output_delay {*}$core_outside -max $core_budget $core_control_outputs
set_output_delay {*}$core_outside -min 0 $core_control_outputs
set_input_delay {*}$hclk_outside -max $hclk_budget $hclk_control_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_control_inputs
set_output_delay {*}$hclk_outside -max $hclk_budget $hclk_control_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_control_outputs
