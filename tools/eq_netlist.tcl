# A stage's netlist without the scan outputs, which the reference leaves out too, and without physical cells

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $::env(EQ_REMOVE_CELLS) $::env(EQ_NETLIST)
