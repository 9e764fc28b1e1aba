# Channel partition settings after placement

# Clock trees
MIN_CLOCK_LAYER = M4
CLOCK_WIRE_LAYER = M5
CTS_BUFFER_SIZES = x4 x8 x12f
CTS_CLUSTER_SIZE = 24
CTS_CLUSTER_DIAMETER = 30
CTS_MAX_SKEW = 50
# Channel clock by hand: leaf cells along the south strip behind a root cell at the pin; registers that match a
# pattern of HAND_TREE_DIRECT hang on leaves straight from the pin instead
HAND_TREE_PORT = cclk
HAND_TREE_GROUP = 28
# Height of the bands in which the sinks are grouped, um
HAND_TREE_BAND = 6
HAND_TREE_ROOT = x24
HAND_TREE_LEAF = x16f
HAND_TREE_DIRECT =
# The channel inputs carry the hold delay of their whole budget, and sign-off's extraction read their setup about
# 20 ps worse than the router's (run chan-q3)
CTS_SETUP_MARGIN = 30
HOLD_MARGIN = 5
# Hold slack that the repairs on estimated wires aim for, ps. Routed wires make each hold buffer slower than its
# estimate, so padding to the full margin before routing left the channel inputs 30 to 40 ps over their hold need at
# the fast corner, and 6 ps short of setup at the slow one (run chan-w2); the repair on extracted wires adds the rest
ESTIMATE_HOLD_MARGIN = -10
# Hold slack kept in hand by the scan-mode repair, which no later stage repeats
SCAN_HOLD_MARGIN = 12
# Setup slack kept in hand by the scan-mode repair, ps
SCAN_SETUP_MARGIN = 100
# Percent of each slew and load limit kept in hand by the repairs
ELECTRICAL_MARGIN = 10

# Routing
ROUTING_ADJUSTMENT = 0.25
ROUTE_SETUP_MARGIN = 25
# Setup slack that the repair on extracted wires aims for, ps
ROUTED_SETUP_MARGIN = 20
ROUTE_TIME_LIMIT = 3600
# Rows take the implant of their cells, so each flavour brings its own fillers
FILL_CELLS = FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL
