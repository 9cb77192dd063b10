# ASAP7 kit files and rules, slow corner

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS = RVT LVT

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The first file sets the time unit (ps), so the macros come last.
LIB_FILES = $(foreach vt,$(VT_FLAVORS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
            $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# DFFHQx4 and the asynchronous flops have no scan twin, and the scan flops come in by the swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
SCAN_FLOP_PREFIX = SDFH
FLOP_PATTERN = DFFHQN*

PLATFORM_SETTINGS = PLATFORM_DIR LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS SITE TAP_CELL \
    TAP_DISTANCE TRACKS_TCL RC_TCL SCAN_FLOP_PREFIX FLOP_PATTERN
export $(PLATFORM_SETTINGS)
