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
