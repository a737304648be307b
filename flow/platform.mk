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
