# hrw_lane settings

export DESIGN_NAME = hrw_lane
MACROS = fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(call macro_lefs,$(MACROS))
MACRO_LIBS = $(call macro_libs,$(MACROS))
export LIB_FILES = $(WC_LIB_FILES) $(MACRO_LIBS)
export SDC_FILE = constraints/hrw_lane.func.sdc

# Synthesis and equivalence
SYNTH_BLACKBOXES =
EQ_RESETS = rst_n
EQ_CLOCKS = core_clk

# Floorplan
# Two lanes and their channel stack to the rule partition's height.
export CORE_UTILIZATION = 48
export PLACE_AREA_ALLOWANCE = 3
export CORE_HEIGHT = 140.4
# A margin of 2.16 um puts the core edges on both the row grid and the M4 track grid,
# so RAMs whose pins sit on tracks can also sit flush with the core.
export CORE_MARGIN = 2.16
# The outline frozen with the RTL (156.924 x 144.720 um die), so that a change to the netlist
# moves the utilization rather than the outline that the top is built around.
export CORE_WIDTH = 152.604
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export RAM_PIN_CLEARANCE = 15

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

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
# A skew bound of 10 ps in place of 25, with the RAM clock advance below, left the hold buffers
# as they were and raised the routed setup slack from +50 to +65 ps (runs/closure.rst).
export CTS_MAX_SKEW = 10
# Each RAM clock pin goes on the tree net whose slow-corner arrival is nearest the
# flops' mean less this much (ps). At 60 ps, 422 of the 570 RAM input pins still needed
# hold buffers (600 in all); at 90 ps, 338 buffers.
export RAM_CLOCK_ADVANCE = 90
# Hung straight on the earlier trunk nets, the three RAM clock pins loaded them, and the registers below
# came up to 62.7 ps after the mean, over the 50 ps port skew limit (235 of 2,328 port registers, run
# closure-3). Each RAM clock now has a buffer of its own at the trunk's driver.
export RAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# Repair after the clock tree, at both corners
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 40
# Hold repair pads ends that meet hold narrowly, by up to 3% of the cell area where the tree spends
# skew on timing. The repairs before the last one aim just under zero, which leaves that padding out,
# and the last hold repair keeps the margin on the sign-off extraction.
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
