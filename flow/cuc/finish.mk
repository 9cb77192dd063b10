# cuc settings from the clock tree to the final layout, by stage

# clock tree
CLOCK_PORTS = core_clk fab_clk
# No BUFx4: with it, on the placement of release 1.3, the tree put 110 more buffers behind the clock
# gates than release 1.2's did, cutting some window entries' subtrees (62 registers over some 160 um)
# into leaves of 3 to 7 registers, most on BUFx4 cells (15 buffers at entry 72, where release 1.2 had 5).
# Without it the core tree has 1 337 buffers in place of 1 466 and 15.8 ps of skew in place of 24.1,
# hold repair after the tree finds 611 ends in place of 974, and the layout ends with 885 cells
# fewer (run record of the memory clock gates, run rel13d).
CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The root cell also starts the tree behind each of the 167 clock gates, where a BUFx16f drove
# two or three buffers. Leaves of up to 32 sinks within 60 um took the core tree from 2 185 to
# 1 354 buffers at the same skew (run record Power and area recovery).
CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 32
CTS_CLUSTER_DIAMETER = 60
# Copies of the clock gates beside their leaves cost more power in the gates than they saved.
CTS_CLONE_GATES = 0
CTS_MAX_SKEW = 30
MACRO_CLOCK_PINS = clk wclk rclk
# The macros are clocked this far ahead of the registers' mean at the fast corner (ps), from a
# free-running net of the tree near each, with the delay of the clock gate at a 256x64 macro or
# the buffer at a 64x64 macro's pins allowed for.
MACRO_CLOCK_LEAD = 30
MACRO_GATE_DELAY = 45
MACRO_BUFFER_DELAY = 25
MACRO_TAP_UM_PER_PS = 2

# repair behind the tree
CTS_SETUP_MARGIN = 40
# The macros' inputs want 50 ps of hold at every corner; their pin channels hold the buffers.
HOLD_SLACK_MARGIN = 20
HOLD_BUFFERS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing
MIN_CLOCK_ROUTING_LAYER = M2
ROUTING_LAYER_ADJUSTMENT = 0.10
HORIZONTAL_LAYER_ADJUSTMENT = 0.05
# A few gcells over by one track on a layer are left to the detailed router, whose violations the
# sign-off's routing and DRC checks judge. Release 1.4's placement puts the window south-west of the
# keep-out and ends global routing 8 tracks over, in 6 gcells at its south-west corner and in the
# window, at most one track on a layer, and the detailed router cleared them all in 91 s.
GLOBAL_ROUTE_MAX_OVERFLOW = 8
ROUTE_THREADS = 8

# fill
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

CTS_SETTINGS = CLOCK_PORTS CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_CLONE_GATES CTS_MAX_SKEW MACRO_CLOCK_PINS MACRO_CLOCK_LEAD MACRO_GATE_DELAY MACRO_BUFFER_DELAY MACRO_TAP_UM_PER_PS
CTS_REPAIR_SETTINGS = CTS_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFERS
GLOBAL_ROUTE_SETTINGS = MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT HORIZONTAL_LAYER_ADJUSTMENT GLOBAL_ROUTE_MAX_OVERFLOW HOLD_SLACK_MARGIN HOLD_BUFFERS
DETAIL_ROUTE_SETTINGS = ROUTE_THREADS
FINAL_SETTINGS = FILL_CELLS
export $(CTS_SETTINGS) $(CTS_REPAIR_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) $(DETAIL_ROUTE_SETTINGS) $(FINAL_SETTINGS)
