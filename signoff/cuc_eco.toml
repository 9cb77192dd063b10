include = ["signoff/cuc.limits.toml", "signoff/cuc_power.toml"]
design = "designs/cuc_eco.json"

# revision B, the late change, on its own layout; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/cuc_eco"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cuc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cuc_shift.sdc"]

# our own models: the shipped 256x64 model ORs writes, the register file's has the wrong ports
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# scan ports are in the RTL, tied off until the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# scan ports: the budgets of the constraints, func on the core and fabric clocks
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# shift mode: every port gets 3 ns of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# control bits between the clock domains, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.cfg_loaded", "u_counters.core_in_reset", "u_counters.event_request", "u_counters.u_read_receive.acknowledge", "u_counters.u_setting_receive.acknowledge", "u_regs.read_request", "u_regs.setting_request", "u_regs.setting_resend", "u_regs.u_event_sync.stage2"]
reason = "request, acknowledge and status levels of the settings, snapshot and interrupt handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.beam_override"]
reason = "beam override enable, a static level into its own two-flop synchronizer"

# the raw resets reach only their own synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "outside pin, synchronized in the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1"]
reason = "outside pin, synchronized in the fabric domain"

# held data, loaded only while its request is low, captured on the synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_regs.setting_data"]
to = ["u_counters.u_setting_receive.captured"]
reason = "stream setting, held until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_index"]
to = ["u_counters.u_read_receive.captured"]
reason = "index of the counter or error capture to snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_value"]
to = ["u_regs.ahb_hrdata"]
reason = "counter snapshot, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_detail"]
to = ["u_regs.detail_captured"]
reason = "second word of the error capture, taken with the snapshot"


# AHB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a single transfer is taken alike as NONSEQ or SEQ, and no register holds bits above 19"

# Revision B is revision A's routed database with the change made by script: the ports, pins,
# outline and clock tree stay, but for the three new flops on existing leaves.
[frozen]
start = "build/cuc/final.def"
keep = ["ports", "pins", "outline", "clock_tree"]
except = ["u_regs/beam_override*", "u_override_sync/stage*"]
reason = "the beam override bit and its synchronizer are the change's own flops, on existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
