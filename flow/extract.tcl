# Wire parasitics of a routed layout, by the open extractor
# The layout tool's own extractor gave 9% more capacitance than the sign-off extraction from the same
# DEF and rules, which made hold look better than sign-off saw it. This session reads the DEF that the
# stage wrote and extracts with the kit's rules and via resistances, as sign-off does.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's wire values are given in its libraries' units.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
