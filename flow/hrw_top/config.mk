# hrw_top settings

export DESIGN_NAME = hrw_top
PARTITIONS = hrw_lane hrw_rules
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/pnr/$(partition)/$(partition))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export LIB_FILES = $(WC_LIB_FILES) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
# A partition's new views redo the top's stages.
LEVEL_DEPENDENCIES = $(addsuffix _slow.lib,$(PARTITION_VIEWS)) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export SDC_FILE = constraints/hrw_top.func.sdc

# Synthesis and equivalence
# The partitions are hardened on their own, so synthesis sees them as boxes.
SYNTH_LIB_FILES = $(WC_LIB_FILES)
SYNTH_BLACKBOXES = hrw_lane hrw_rules
EQ_RESETS = core_rst_n hresetn
EQ_CLOCKS = core_clk hclk

# Floorplan
# The die is built around the partitions: lanes 0 and 1 on the west, lanes 2 and 3 on the east,
# the rule partition between them, strips for the top's own logic along the sides and the north.
export SIDE_STRIP = 22
export NORTH_STRIP = 15
export CHANNEL = 6
export CHANNEL_LIMIT = 10
# A margin of 2.16 um puts the core edges on both the row grid and the M4 track grid,
# so partitions whose pins sit on tracks can also sit flush with the core.
export CORE_MARGIN = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps and power grid
export TAP_DISTANCE = 25
export PDN_PIN_LAYER = M7
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513
export PDN_M7_PITCH = 10.8
export PDN_M7_OFFSET = 2.0

# Placement
# The strips hold the top's logic at a low density: the repairs after the tree add about two hold cells for
# every five cells placed, most of them in the north strip, where the via stacks of the M5 strap pairs leave
# the router little room on M2 to M4.
export PLACE_DENSITY = 0.42
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Scan: the top's own chains follow the sixteen lane chains and four rule chains
export SCAN_CHAINS = core_clk 2 hclk 1
export SCAN_FIRST_CHAIN = 20
export SCAN_BAND = 5.4

# Clock tree
# The partitions' clock pins are sinks with their own insertion delay, which the tree balances
# against the top's flops.
export CTS_MAX_SLEW = 50
export CTS_MAX_SKEW = 25
export RAM_CLOCK_ADVANCE = 0
# hclk's tree is short, and the test modes clock hclk and core_clk from one tester clock, so hclk is
# delayed at its root until its registers' mean arrival meets that of the core_clk registers of the
# two handshake words, which hold nearly every path between the clocks. Matched to the mean of all
# core_clk registers, hclk came 156 ps after those, and capture hold missed by 101 ps.
export CLOCK_ROOT_DELAY = hclk core_clk u_cdc_table.*,u_cdc_access.*
export CLOCK_ROOT_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_ROOT_DELAY_LIMIT = 60

# Repair after the clock tree, at both corners
# Hold inside a partition reads a few ps worse in flat timing than in its own run, and the
# top's paths into the partitions meet the views' hold arcs, so the top keeps more hold margin.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
export HOLD_BUFFER_PERCENT = 50

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Hold is left to the repairs on extracted wires: on the router's estimate the top's registers
# were clocked 79 ps later than on the extraction, against partition clock pins near the root, and
# of the 11,899 hold cells that the global route stage added, about 154 in every 4,128 were still
# needed on the extraction (runs/closure.rst, hold-trace-1).
export GRT_REPAIR_HOLD = 0

# Stream
# The partitions' own layouts are merged into the top's GDS.
GDS_FILES += $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/pnr/$(partition)/6_final.gds)

# Repair on the routed layout
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# The last hold repair times its new cells before they are routed, and keeps 5 ps for their wires.
export LAST_HOLD_MARGIN = 5
