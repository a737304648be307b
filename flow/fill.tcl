# Filler cells in every free site

source $::env(FLOW_DIR)/load_corners.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
