# Sizing on the routed layout by the layout tool's repair: cells are sized only, none is moved, buffered,
# cloned or rebuilt, and the clock tree is left alone (-skip_last_gasp).

repair_timing -setup -sequence size -setup_margin $::env(ECO_SETUP_TARGET) -skip_last_gasp -skip_placing_again \
    -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
