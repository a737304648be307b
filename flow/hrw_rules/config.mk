# hrw_rules settings

export DESIGN_NAME = hrw_rules
MACROS = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(call macro_lefs,$(MACROS))
MACRO_LIBS = $(call macro_libs,$(MACROS))
export LIB_FILES = $(WC_LIB_FILES) $(MACRO_LIBS)
export SDC_FILE = constraints/hrw_rules.func.sdc

# Synthesis and equivalence
SYNTH_BLACKBOXES =
EQ_RESETS = rst_n
EQ_CLOCKS = core_clk

# Floorplan
# Two lanes with their channel stack to this height.
export CORE_UTILIZATION = 55
export PLACE_AREA_ALLOWANCE = 6
export CORE_HEIGHT = 289.44
# A margin of 2.16 um puts the core edges on both the row grid and the M4 track grid,
# so RAMs whose pins sit on tracks can also sit flush with the core.
export CORE_MARGIN = 2.16
# The outline frozen with the RTL (76.626 x 293.760 um die), so that a change to the netlist
# moves the utilization rather than the outline that the top is built around.
export CORE_WIDTH = 72.306
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Pins
# The lane's rule ports lie between its byte RAMs, in the lane's own coordinates.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export LANE_DIE_HEIGHT = 144.72
export LANE_RULE_PORTS = 50.96 93.76

# Taps and power grid
export TAP_DISTANCE = 25
export PDN_PIN_LAYER = M6
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Scan: chains for each clock, numbered from the first
export SCAN_CHAINS = core_clk 4
export SCAN_FIRST_CHAIN = 0
export SCAN_BAND = 5.4

# Clock tree
# The tree aims under the kit's 60 ps clock slew at the slow corner, leaving room for routing.
export CTS_MAX_SLEW = 50
export CTS_MAX_SKEW = 25
# Each RAM clock pin goes on the tree net whose slow-corner arrival is nearest the
# flops' mean less this much (ps). In the lane, 90 ps in place of 60 cut the RAM input hold
# buffers from 600 to 338.
export RAM_CLOCK_ADVANCE = 90
# Eight RAMs hung straight on the trunk loaded a level-3 net with 113 fF, and the registers below it,
# the response registers at the lane ports among them, came 80 ps late (port skew 58 ps at sign-off).
export RAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# Repair after the clock tree, at both corners
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 40
# Hold repair pads ends that meet hold narrowly. The repairs before the last one aim just under
# zero, which leaves that padding out, and the last hold repair keeps the margin on the sign-off
# extraction.
export HOLD_SLACK_MARGIN = -0.1
# Shift paths from flop to flop need hold buffers on more than half of the flops.
export HOLD_BUFFER_PERCENT = 50

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Repair on the routed layout
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = -0.1
# The last hold repair times its new cells before they are routed, and keeps 5 ps for their wires.
export LAST_HOLD_MARGIN = 5
