# ASAP7 kit files and rules, slow corner

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS = RVT LVT
REPAIR_VT_FLAVORS = SLVT

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The first file sets the time unit (ps), so the macros come last. Synthesis maps to the first
# flavours, and the layout's repair may also take the faster ones. The FF set has a later copy of
# one file, which the date pattern leaves out.
vt_libs = $(foreach vt,$(1),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_2[12]*.lib*)))
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES = $(call vt_libs,$(VT_FLAVORS),SS) $(MACRO_LIB_FILES)
LAYOUT_LIB_FILES = $(call vt_libs,$(VT_FLAVORS) $(REPAIR_VT_FLAVORS),SS) $(MACRO_LIB_FILES)

# The macros have a typical view only, which serves every corner.
FAST_LIB_FILES = $(call vt_libs,$(VT_FLAVORS) $(REPAIR_VT_FLAVORS),FF) $(MACRO_LIB_FILES)
TYPICAL_LIB_FILES = $(call vt_libs,$(VT_FLAVORS) $(REPAIR_VT_FLAVORS),TT) $(MACRO_LIB_FILES)

# DFFHQx4 and the asynchronous flops have no scan twin, and the scan flops come in by the swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
SCAN_FLOP_PREFIX = SDFH
FLOP_PATTERN = DFFHQN*

RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS: the kit ships no layout of the fakeram and fakeregfile macros, so they stay empty cells.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake*

PLATFORM_SETTINGS = PLATFORM_DIR LIB_FILES LAYOUT_LIB_FILES FAST_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS SITE TAP_CELL \
    TAP_DISTANCE TRACKS_TCL RC_TCL SCAN_FLOP_PREFIX FLOP_PATTERN
export $(PLATFORM_SETTINGS)
