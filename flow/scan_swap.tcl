# Scan flops in place of plain ones

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# DFFHQN and SDFH both drive QN from the stored value, so the function keeps its polarity.
# The reset synchronizers' asynchronous flops have no scan twin and stay out of the chains.
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

foreach flop $plain_flops {
    regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [[$flop getMaster] getName] -> drive flavor
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set name [$flop getName]
    set group [$flop getGroup]
    set connections {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
}
puts "Scan flops: [llength $plain_flops]"

write_db $::env(STAGE_OUTPUT)
