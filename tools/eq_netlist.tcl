# Stitched netlist without the scan outputs, which the reference leaves out too

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(EQ_NETLIST)
