include = "signoff/cuc.limits.toml"
design = "designs/cuc.json"

[files]
synth = "build/cuc/synth.v"
def = "build/cuc/final.def"
gds = "build/cuc/final.gds"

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

# The chip's M9 grid feeds the M8 straps where it crosses them, every 40 um from x = 10 um.
# The straps through the keep-out stop at its edges, so the column at x = 170 um misses three of them.
[power]
sources.VDD = [
    ["M8", 10.0, 9.36], ["M8", 50.0, 9.36], ["M8", 90.0, 9.36], ["M8", 130.0, 9.36],
    ["M8", 170.0, 9.36], ["M8", 210.0, 9.36], ["M8", 250.0, 9.36], ["M8", 10.0, 30.96],
    ["M8", 50.0, 30.96], ["M8", 90.0, 30.96], ["M8", 130.0, 30.96], ["M8", 170.0, 30.96],
    ["M8", 210.0, 30.96], ["M8", 250.0, 30.96], ["M8", 10.0, 52.56], ["M8", 50.0, 52.56],
    ["M8", 90.0, 52.56], ["M8", 130.0, 52.56], ["M8", 170.0, 52.56], ["M8", 210.0, 52.56],
    ["M8", 250.0, 52.56], ["M8", 10.0, 74.16], ["M8", 50.0, 74.16], ["M8", 90.0, 74.16],
    ["M8", 130.0, 74.16], ["M8", 170.0, 74.16], ["M8", 210.0, 74.16], ["M8", 250.0, 74.16],
    ["M8", 10.0, 95.76], ["M8", 50.0, 95.76], ["M8", 90.0, 95.76], ["M8", 130.0, 95.76],
    ["M8", 210.0, 95.76], ["M8", 250.0, 95.76], ["M8", 10.0, 117.36], ["M8", 50.0, 117.36],
    ["M8", 90.0, 117.36], ["M8", 130.0, 117.36], ["M8", 210.0, 117.36], ["M8", 250.0, 117.36],
    ["M8", 10.0, 138.96], ["M8", 50.0, 138.96], ["M8", 90.0, 138.96], ["M8", 130.0, 138.96],
    ["M8", 210.0, 138.96], ["M8", 250.0, 138.96], ["M8", 10.0, 160.56], ["M8", 50.0, 160.56],
    ["M8", 90.0, 160.56], ["M8", 130.0, 160.56], ["M8", 170.0, 160.56], ["M8", 210.0, 160.56],
    ["M8", 250.0, 160.56],
]
sources.VSS = [
    ["M8", 10.0, 6.16], ["M8", 50.0, 6.16], ["M8", 90.0, 6.16], ["M8", 130.0, 6.16],
    ["M8", 170.0, 6.16], ["M8", 210.0, 6.16], ["M8", 250.0, 6.16], ["M8", 10.0, 27.76],
    ["M8", 50.0, 27.76], ["M8", 90.0, 27.76], ["M8", 130.0, 27.76], ["M8", 170.0, 27.76],
    ["M8", 210.0, 27.76], ["M8", 250.0, 27.76], ["M8", 10.0, 49.36], ["M8", 50.0, 49.36],
    ["M8", 90.0, 49.36], ["M8", 130.0, 49.36], ["M8", 170.0, 49.36], ["M8", 210.0, 49.36],
    ["M8", 250.0, 49.36], ["M8", 10.0, 70.96], ["M8", 50.0, 70.96], ["M8", 90.0, 70.96],
    ["M8", 130.0, 70.96], ["M8", 170.0, 70.96], ["M8", 210.0, 70.96], ["M8", 250.0, 70.96],
    ["M8", 10.0, 92.56], ["M8", 50.0, 92.56], ["M8", 90.0, 92.56], ["M8", 130.0, 92.56],
    ["M8", 210.0, 92.56], ["M8", 250.0, 92.56], ["M8", 10.0, 114.16], ["M8", 50.0, 114.16],
    ["M8", 90.0, 114.16], ["M8", 130.0, 114.16], ["M8", 210.0, 114.16], ["M8", 250.0, 114.16],
    ["M8", 10.0, 135.76], ["M8", 50.0, 135.76], ["M8", 90.0, 135.76], ["M8", 130.0, 135.76],
    ["M8", 210.0, 135.76], ["M8", 250.0, 135.76], ["M8", 10.0, 157.36], ["M8", 50.0, 157.36],
    ["M8", 90.0, 157.36], ["M8", 130.0, 157.36], ["M8", 170.0, 157.36], ["M8", 210.0, 157.36],
    ["M8", 250.0, 157.36],
]

# AHB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a single transfer is taken alike as NONSEQ or SEQ, and no register holds bits above 19"
