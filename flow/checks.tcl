# Placed-design checks: timing constraints, supplies and macros

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set failures {}

# Constraints
# check_setup prints nothing when every endpoint is timed, every port has its delays
# and no clock is missing.
set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    lappend failures "constraints leave gaps, see $setup_report"
}

# Supplies
# The standard cells are not on their rows yet, so the grid is checked as at the floorplan
# (straps, rails and macro pins), and the cells by their supply connections.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
        lappend failures "$net grid: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are not connected"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "[$inst getName] lies outside the core"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# The legality checker wants every cell legal, and global placement leaves the standard cells
# off the sites, so it runs here on the macros and taps alone. This session is never saved.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL_NAME)} {
        odb::dbInst_destroy $inst
    }
}
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/macro_placement.rpt} message]} {
    lappend failures "macro placement: $message"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "Checks passed: constraints, supplies and [llength $macros] macros"
