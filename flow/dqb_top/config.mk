# Top level settings

LEVEL = top

# Floorplan
CORE_MARGIN = 1.08
PARTITION_MASTER = dqb_chan
PARTITIONS = 8
PARTITION_CHANNEL = 12
PARTITION_Y = 2.16
END_MARGIN = 13
LINK_STRIP = 36
ROB_MASTER = fakeram_256x128
ROB_LANES = 4
ROB_CHANNEL = 20
# Back to back, the banks' M4 shapes broke spacing at a gap of 61 nm (run top-r7)
ROB_PAIR_GAP = 0.27
OUTPUT_STRIP = 30
WEST_MACRO_MASTERS = fakeregfile_128x64 fakeram7_256x34
WEST_MACRO_X = 100
WEST_PAIR_CHANNEL = 10.8
WEST_PAIR_GAP = 16
DISPATCH_ROOM = 40
MACRO_HALO = 2.0
PARTITION_BLOCKED_LAYERS = M1 M2 M3 M4 M5
PARTITION_PIN_ACCESS = 0.5
ROB_WRITE_PINS = wd_in addr_in we_in ce_in

# Placement regions; a unit holds every cell under that name, and a cell goes with its deepest unit
STAGE_REGION_WIDTH = 40
RESET_REGION_HEIGHT = 10
DISPATCH_UNITS = u_dispatch u_cfg_sync
LINK_UNITS = gen_return[{n}].u_link u_dispatch.gen_link[{n}].u_far gen_span[{n}].u_leaf u_reset_tree.g_local[{n}] u_reset_tree.root[{n}] u_reset_tree.branch[{n}] u_reset_tree.leaf[{n}]
# Middle stages of channel n; stage k counts from the dispatcher, r from the partition
REQUEST_CHAIN = u_dispatch.gen_link[{n}].gen_middle.u_mid.gen_stage[{k}] gen_span[{n}].gen_middle.u_config.stage[{k}] gen_span[{n}].gen_middle.u_status.stage[{r}]
RETURN_CHAIN = gen_return[{n}].gen_middle.u_mid.gen_stage[{k}]
# The ROB's own gates carry no unit name, so a region around its registers would fence them out; its region
# lists stay empty until its gates are grouped with the registers they drive
ROB_INPUT_UNITS =
ROB_WRITE_UNITS =
OUTPUT_UNITS =
RESET_UNITS = u_brst_sync

# Pins
PIN_LAYER = M5
SIDE_PIN_LAYER = M4
EDGE_PIN_SPAN = 0.90

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Power grid
TAP_DISTANCE = 25
RAIL_PITCH = 0.54
M5_STRAP_WIDTH = 0.12
M5_STRAP_SPACING = 0.072
M5_STRAP_PITCH = 11
# A wide pair in every channel between partitions, beside the cell straps at its centre
CHANNEL_M5_STRAP_WIDTH = 0.6
CHANNEL_M5_STRAP_GAP = 0.5
M6_STRAP_WIDTH = 0.576
# The pair under the partitions fits the 1.08 um of rows there
STRIP_M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_STRAP_PITCH = 10.8
# M7 takes wires no wider than 0.64 um (rule M7.W.2): 1.088 um straps broke it at 107 places (run top-s3)
M7_STRAP_WIDTH = 0.544
M7_STRAP_SPACING = 0.544
M7_STRAP_PITCH = 11.412
M8_STRAP_WIDTH = 2.0
M8_STRAP_SPACING = 4.24
M8_STRAP_PITCH = 12.48
M8_STRAP_OFFSET = 5.0
M9_STRAP_WIDTH = 2.0
M9_STRAP_SPACING = 4.24
M9_STRAP_PITCH = 12.48
M9_STRAP_OFFSET = 5.0
M6_M7_CUT_PITCH = 0.078
M8_M9_CUT_PITCH = 0.114
# Per unit length of a strap, from the kit's extraction rules
SUPPLY_LAYER_RC = M8 8.4e-3 M9 8.9e-3
SRAM_MASTERS = fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
SRAM_M5_STRAP_PITCH = 2.7
SRAM_GRID_HALO = 1.0
SRAM_M5_STRAP_OFFSET = 0.6
# Distance of the M5 pair at a row end beside an SRAM from the rows' edge
SRAM_EDGE_M5_INSET = 1.0

# Placement
PLACE_DENSITY = 0.62
PLACE_SEED = 1
PLACE_REPAIR_TIMING = 1

# Spare cells (see Spare cells in the specification's floorplan section)
SPARE_PITCH = 34
SPARE_MIN_CELLS = 40
# Every logic cell within this distance of a cluster, 3 um inside the 36 um bound for legalization and later cells.
# At 32 um the clusters added for reach took the spares to 2.0005% of the placed cell area (run top-w2)
SPARE_REACH = 33
SPARE_LOGIC = INVx1:2 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 AOI22x1:1 OAI22x1:1 AO22x1:1 XOR2x1:1 AND4x1:1 OR4x1:1
SPARE_FLOP = SDFHx1
SPARE_DOMAINS = bclk pclk
