# Top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own 69,000 cells. The plan's 18,000 was corrected at RTL freeze from the
# synthesized units: the reorder buffer, credit accumulator and bundle former alone exceed it.
cells = 138000

[limits]
# Top share of the 3% static drop per rail; each partition takes 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

[timing]
# Crossings and asynchronous inputs are bounded within one 1.2 GHz period
max_delay_ns = 0.8333

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Only where a functional-mode SDC defines the scan clock at all
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Channel ports, on cclk0 to cclk7
[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]

# Cell-packer output, on bclk
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Credit grants, on bclk
[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# APB, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# One 512-bit granule per bclk cycle
[[goal]]
figure = "bench_granules_per_cycle"
min = 0.99

# Return latency: a granule's last channel beat reaches the packer output within 16 bclk cycles
[[goal]]
figure = "bench_return_latency_cycles"
max = 16.0

# Outline fixed at RTL freeze: eight partitions in a row with 12 um channels, the link strip, ROB and output
# strip above them (1,110.402 x 216.0 um)
[[goal]]
figure = "die_area_um2"
max = 239847
