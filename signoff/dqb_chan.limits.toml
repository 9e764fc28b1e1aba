# Channel partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 24,000 cells
cells = 48000

[limits]
# Partition share of the 3% static drop per rail; the top takes 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.0

[timing]
# Crossings and asynchronous inputs are bounded within one 1.2 GHz period
max_delay_ns = 0.8333

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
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

# One 64-byte read per four channel cycles
[[goal]]
figure = "bench_cclk_per_read"
max = 4.0

# Outline fixed at RTL freeze: 2:1 at a starting utilization of 52% (125.01 x 63.72 um)
[[goal]]
figure = "die_area_um2"
max = 7966
