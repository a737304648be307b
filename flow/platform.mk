# ASAP7 views shared by every level

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Slow corner, LVT (SS, 0.63 V, 100 C)
WC_LIB_FILES = \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Fast and typical corners, LVT, for the partitions' timing views
BC_LIB_FILES = $(subst _SS_,_FF_,$(WC_LIB_FILES))
TC_LIB_FILES = $(subst _SS_,_TT_,$(WC_LIB_FILES))

# Cells
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Macros: LEF and typical-only Liberty, the latter read last for its units
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# Fast corner for repair after the clock tree
export FAST_LIB_FILES = $(BC_LIB_FILES) $(MACRO_LIBS)

# Clock tree
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to M6
# (M5 has 19 ohm/um), so its estimate takes M5.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5

# Hold repair, which may use the delay cells that DONT_USE_CELLS bars
export HOLD_BUFFERS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Extraction, fill and stream
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
PYTHON_EXE ?= python3
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
# The fakerams have no layout, only their LEF.
export GDS_ALLOW_EMPTY = fakeram.*
