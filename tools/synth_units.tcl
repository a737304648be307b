# gatesyn run of one level with its cells grouped into the RTL's modules, for counts by unit

# The cells are built as in the flat run and only then assigned to modules, so the totals match.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage
