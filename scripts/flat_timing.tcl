# Flat timing of the top with every partition's own netlist and parasitics, one mode at one corner

set top $::env(DESIGN_NAME)
# Constraint files are named LEVEL.MODE.sdc, or LEVEL.MODE.REVISION.sdc for a revision.
set sdc_fields [split [file rootname [file tail $::env(SDC_FILE)]] .]
set mode [lindex $sdc_fields 1]
set sdc_revision [lrange $sdc_fields 2 end]
set corner $::env(TIMING_CORNER)
file mkdir $::env(REPORTS_DIR)
set report $::env(REPORTS_DIR)/${mode}_$corner
set problems {}

proc readable {path} {
    if {![file readable $path]} {
        puts "FAIL: $::mode $::corner: $path cannot be read"
        exit 1
    }
    return $path
}

# Libraries and netlists
foreach lib $::env(LIB_FILES) {
    read_liberty [readable $lib]
}
foreach level [concat $::env(PARTITIONS) $top] {
    read_verilog [readable $::env(NETLIST_$level)]
}
if {![link_design -no_black_boxes $top]} {
    puts "FAIL: $mode $corner: $top does not link, a cell is in no netlist or Liberty file"
    exit 1
}

# Partition instances
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict lappend instances [get_property $cell ref_name] [get_full_name $cell]
    }
}
dict for {level names} $instances {
    if {$level ni $::env(PARTITIONS)} {
        lappend problems "$names of $level has no parasitics"
    }
}
foreach level $::env(PARTITIONS) {
    if {![dict exists $instances $level]} {
        lappend problems "no instance of $level"
    }
}
set partition_names [concat {*}[dict values $instances]]

# Parasitics
read_spef [readable $::env(SPEF_$top)]
dict for {level names} $instances {
    if {$level in $::env(PARTITIONS)} {
        foreach name $names {
            read_spef -path $name [readable $::env(SPEF_$level)]
        }
    }
}

# Drivers without parasitics, by level
# A driver whose net has parasitics only on one side of a partition boundary is counted as partial.
# Drivers with no load, such as unused RAM outputs and adder carries, need none and are left out.
proc loaded {name} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        return 1
    }
    # A pin with no net at all is given the net NULL.
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
        return 0
    }
    set others [lsearch -all -inline -not -exact [lmap object [concat [get_pins -quiet -of_objects $net] \
        [get_ports -quiet -of_objects $net]] { get_full_name $object }] $name]
    expr {[llength $others] > 0}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set out [open $report.annotation.txt w]
puts $out $annotation
close $out
set missing {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "without parasitics" : "with partial parasitics"}]
    } elseif {$section ne "" && [regexp {^\s+(\S+)} $line -> pin]} {
        if {![loaded $pin]} {
            incr unloaded
            continue
        }
        set owner [lindex [split $pin /] 0]
        if {$owner ni $partition_names} {
            set owner $top
        }
        dict incr missing "$section in $owner"
    }
}
set unannotated [tcl::mathop::+ 0 {*}[dict values $missing]]
set allowance $::env(UNANNOTATED_ALLOWANCE)
if {$unannotated > $allowance} {
    lappend problems "$unannotated drivers lack parasitics, $allowance allowed"
}

# Constraints behind the built trees
# The port delays count from a register near the mean clock arrival, which the constraints find
# through all_registers. In the top's own run the partitions are macros and take no part in it, so
# their registers are hidden from all_registers while the constraints are read.
rename all_registers all_registers_flat
proc all_registers {args} {
    lmap register [all_registers_flat {*}$args] {
        if {[lindex [split [get_full_name $register] /] 0] in $::partition_names} {
            continue
        }
        set register
    }
}
set ::clock_tree_built 1
read_sdc [readable $::env(SDC_FILE)]
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# The top's constraints know no RAM. The partitions' own derates on their RAM views are read
# from their constraints of this mode, so that the RAMs keep their wider derate when timed flat.
foreach level $::env(PARTITIONS) {
    set sdc [readable [file join [file dirname $::env(SDC_FILE)] [join [list $level $mode {*}$sdc_revision] .].sdc]]
    set in [open $sdc]
    foreach line [split [read $in] \n] {
        if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
            eval $line
        }
    }
    close $in
}

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.hold.txt

proc ps {value} {
    if {$value eq ""} {
        return none
    }
    format "%.1f ps" $value
}

proc worst {values} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::min {*}$values
}

# Register-to-register hops across partition boundaries
# Paths from and to the top's ports are left to the whole-design figures.
set names [lsort $partition_names]
set crossing {max {} min {}}
set crossing_paths {}
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach delay [expr {[llength $names] ? {max min} : {}}] {
    set ports [get_pins [lmap name $names { string cat $name /* }]]
    set paths [find_timing_paths -from $launch -through $ports -to $capture -path_delay $delay \
        -group_path_count 5 -sort_by_slack]
    dict set crossing $delay [worst [lmap path $paths { get_property $path slack }]]
    foreach path [lrange $paths 0 4] {
        dict lappend crossing_paths $delay [format "%8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -from $launch -through $ports -to $capture -path_delay $delay -group_path_count 10 -digits 1 \
        > $report.boundary_$delay.txt
}

# Hold from register to register inside each partition, or inside the design where it has none
set inside {}
foreach name [expr {[llength $names] ? $names : $top}] {
    set cells [expr {$name eq $top ? [get_cells *] : [get_cells $name/*]}]
    set paths [find_timing_paths -from $cells -to $cells -path_delay min -sort_by_slack]
    dict set inside $name [worst [lmap path $paths { get_property $path slack }]]
}

# Summary
foreach slack [list $setup_wns $hold_wns {*}[dict values $crossing] {*}[dict values $inside]] {
    if {$slack ne "" && $slack < 0} {
        lappend problems "negative slack"
        break
    }
}
if {$setup_wns eq "" || $hold_wns eq "" || "" in [dict values $inside]} {
    lappend problems "a slack was not found"
}
set out [open $report.summary.txt w]
puts $out "setup: worst [ps $setup_wns], total [ps $setup_tns]"
puts $out "hold: worst [ps $hold_wns], total [ps $hold_tns]"
foreach {delay label} {max setup min hold} {
    if {[dict exists $crossing_paths $delay]} {
        puts $out "worst $label hops across partition boundaries:"
        puts $out [join [dict get $crossing_paths $delay] \n]
    }
}
dict for {name slack} $inside {
    puts $out "hold from register to register inside $name: [ps $slack]"
}
dict for {key count} $missing {
    puts $out "drivers $key: $count"
}
puts $out "drivers without parasitics or load, left out: $unloaded"
foreach problem $problems {
    puts $out "problem: $problem"
}
close $out
puts [exec cat $report.summary.txt]

set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "$verdict: $mode $corner: setup [ps $setup_wns] (TNS [ps $setup_tns]), hold [ps $hold_wns] (TNS [ps $hold_tns]),\
 hops across partitions setup [ps [dict get $crossing max]] hold [ps [dict get $crossing min]],\
 inside partitions hold [ps [worst [dict values $inside]]], $unannotated drivers without parasitics"
if {[llength $problems]} {
    exit 1
}
