# Port buffers and timing-driven global placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

write_db $::env(STAGE_OUTPUT)
