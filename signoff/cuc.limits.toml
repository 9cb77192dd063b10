# Machakos-CUC, level cuc: the specification's limits

kind = "block"
kit = "asap7"

# planned 50,000 cells, 75,500 synthesized at 24 sections a stream; the ceiling allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# assumed macro power for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 4.0 }

# clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks in scan shift, 100 MHz on both
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west: C-plane and U-plane streams from the fronthaul parser
[[timing.port]]
name = ["cp_*", "up_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.51]

# east: symbol memory write port and its credit return
[[timing.port]]
name = ["sm_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.51]

# south: AHB-Lite slave on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# every port, every mode: outside driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained U-plane rate from the workload run, in million PRBs per second
[[goal]]
figure = "bench_prb_rate_mps"
min = 890

# outline fixed at RTL freeze: 284.31 x 189.54 um, 52% utilization at start
[[goal]]
figure = "die_area_um2"
min = 53850
max = 53930
