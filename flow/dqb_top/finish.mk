# Top level settings after placement

# Clock trees
MIN_CLOCK_LAYER = M4
CLOCK_WIRE_LAYER = M5
CTS_BUFFER_SIZES = x4 x8 x12f x16f x24
CTS_CLUSTER_SIZE = 24
CTS_CLUSTER_DIAMETER = 30
CTS_MAX_SKEW = 50
# Channel clock muxes, wired straight from their ports to the partitions' pins
DIRECT_CLOCK_MUXES = u_cclk*_mux.u_mux
CLOCK_MUX_CELL = AO22x2
# Delay of each mux's scan input, short of the difference of the partition's two trees: with five cells the cclk pin
# came too late in scan mode, and the channel inputs took hold buffers that cost setup (run top-r11); with three,
# the partitions' cclk registers stood 105 ps after the top's earliest in scan mode (run top-r12)
SCAN_CLOCK_DELAY_CELL = BUFx2
SCAN_CLOCK_DELAY_CELLS = 2
# Scan enable of the top's own flops: a tree by location, with the partitions' branch left as it is
SCAN_ENABLE_TREE = 1
SCAN_ENABLE_KEEP = scan_en_branch
SCAN_ENABLE_LEAF_FANOUT = 24
SCAN_ENABLE_FANOUT = 10
SCAN_ENABLE_BUFFERS = x4 x8 x12f x16f
CTS_SETUP_MARGIN = 10
# Output ports buffered by hand get their buffer at the port, since the scan outputs run up to 850 um to the east edge
OUTPUT_BUFFER_AT_PORT = 1
# Cell-packer outputs: ports, clock, share of the period in the constraints, margin in ps
OUTPUT_REPAIR_MARGIN = out_* bclk 0.45 70
HOLD_MARGIN = 5
# Hold slack that the repairs on estimated wires aim for, ps
ESTIMATE_HOLD_MARGIN = 5
# Hold slack kept in hand by the scan-mode repair; the top's scan-mode hold came out of routing at +6.3 ps at
# sign-off with it (run release-1.0)
SCAN_HOLD_MARGIN = 5
# Setup slack kept in hand by the scan-mode repair, ps
SCAN_SETUP_MARGIN = 100
# Percent of each slew and load limit kept in hand by the repairs
ELECTRICAL_MARGIN = 10

# Routing
ROUTING_ADJUSTMENT = 0.25
ROUTE_SETUP_MARGIN = 5
# Setup slack that the repair on extracted wires aims for, ps
ROUTED_SETUP_MARGIN = 0
ROUTE_TIME_LIMIT = 3600
# Scan input ports whose buffers the ECO on the routed database may slow down, the hold slack that it aims for on
# extracted wires in ps, and the flavour that it swaps to. Sign-off read the path from scan_in[151] 10 ps worse
# than the router's extraction (run top-w3).
SCAN_PORT_PATTERN = scan_in*
SCAN_PORT_HOLD_MARGIN = 12
SCAN_PORT_SLOW_FLAVOUR = R
# Ends under this hold slack in scan mode, ps, get buffers from the ECO's hold repair where swapping falls short
SCAN_PORT_REPAIR_FLOOR = 5
# Rows take the implant of their cells, so each flavour brings its own fillers
FILL_CELLS = FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL
