# cuc block settings, by stage

DESIGN_TOP = cuc_top
MACROS = fakeram_256x64 fakeregfile_64x64
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE = constraints/cuc_func.sdc
SHIFT_SDC_FILE = constraints/cuc_shift.sdc

# floorplan: 52% at start and 3:2 for the die, derived in the plan
CORE_WIDTH = 279.99
CORE_HEIGHT = 185.22
CORE_MARGIN = 2.16
KEEPOUT_SHARE = 0.06
KEEPOUT_CENTER = 0.68 0.68
KEEPOUT_HALO = 1.08
PIN_CHANNEL = 12
TREE_BANKS ?= u_checker/u_walker/g_bank*.u_bank/u_macro
DESCRIPTOR_BANKS ?= u_builder/g_desc*.u_bank/u_macro
BITMAPS ?= u_tracker/port*.u_bitmap/u_macro
DELAY_LINE ?= u_checker/g_line*.u_line/u_macro
TREE_BANKS_EAST = 2
MACRO_HALO = 1.08
MACRO_ORIENTATIONS = R0 MY

# routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# pins
WEST_PINS = cp_* up_*
EAST_PINS = sm_*
SOUTH_PINS = ahb_* scan_* test_mode core_clk fab_clk core_rst_n fab_rst_n
HOR_PIN_LAYERS = M4 M6
VER_PIN_LAYERS = M5 M7
# one run of pins per interface, and the widest gap the floorplan check lets through inside a run
PIN_GROUPS = cp_* up_* sm_* ahb_*
PIN_GROUP_GAP = 20

# placement
PLACE_DENSITY = 0.60

# repair and reports
# Setup repair aims this far past zero, which leaves room for the clock tree and the routed wires.
SETUP_MARGIN = 120
PORT_BUFFER = BUFx2_ASAP7_75t_R
CASE_INPUTS = scan_en test_mode
REPORT_PATH_COUNT = 50

# scan: one clock per chain, and the synchronizer stages that must not end a chain
SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk fab_clk
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SYNC_FIRST_STAGES = */stage1*
SCAN_ENABLE_FANOUT = 24

# equivalence
EQUIV_CLOCKS = core_clk fab_clk
EQUIV_CONSTANTS = scan_en:0 test_mode:0

# floorplan and scan targets held by the check
UTILIZATION_RANGE ?= 0.515 0.525
SLVT_SHARE_LIMIT = 0.25
LIMITS_FILE = signoff/cuc.limits.toml

BLOCK_SETTINGS = DESIGN_TOP SDC_FILE SHIFT_SDC_FILE CORE_WIDTH CORE_HEIGHT CORE_MARGIN KEEPOUT_SHARE \
    KEEPOUT_CENTER KEEPOUT_HALO PIN_CHANNEL TREE_BANKS DESCRIPTOR_BANKS BITMAPS DELAY_LINE TREE_BANKS_EAST MACRO_HALO \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER WEST_PINS EAST_PINS SOUTH_PINS HOR_PIN_LAYERS VER_PIN_LAYERS PIN_GROUPS PIN_GROUP_GAP \
    PLACE_DENSITY SETUP_MARGIN PORT_BUFFER CASE_INPUTS REPORT_PATH_COUNT SCAN_CHAIN_CLOCKS SCAN_ENABLE SCAN_IN SCAN_OUT SYNC_FIRST_STAGES SCAN_ENABLE_FANOUT
export $(BLOCK_SETTINGS) MACRO_ORIENTATIONS UTILIZATION_RANGE SLVT_SHARE_LIMIT LIMITS_FILE
