# Electrical repair and legal placement ahead of the clock tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_summary.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Input buffers
# Timing-driven placement can take a port's buffer out again (tbl_valid of the rule partition met an
# AND gate), and sign-off wants a buffer at every port that switches. Such a port gets a new buffer,
# which later repairs keep. Clocks and the test ports have buffer trees of their own.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || [string match {scan_*} $name] || $name eq "test_mode"} {
        continue
    }
    set port_net [$bterm getNet]
    set sinks [$port_net getITerms]
    if {[llength $sinks] == 0} {
        continue
    }
    if {[llength $sinks] == 1 && [regexp {^(BUF|INV)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] port_buffer_$name]
    set buffered_net [odb::dbNet_create $block port_buffer_net_$name]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "Port $name: new input buffer"
}

# The functional constraints hold scan_en and test_mode by case analysis, and the
# repair would then leave their nets, which reach every scan flop or clock gate, unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_summary 3_3_resize
write_db $::env(STAGE_OUTPUT)
