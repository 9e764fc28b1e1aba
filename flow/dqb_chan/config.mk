# Channel partition settings

LEVEL = partition

# Floorplan
CORE_UTILIZATION = 52
CORE_ASPECT = 0.5
# Outline fixed at RTL freeze: the core that 52% gave then, inside a 1.08 um margin (125.01 x 63.72 um die)
CORE_SIZE = 122.85 61.56
CORE_MARGIN = 1.08
SOUTH_STRIP = 6.48
MACRO_MASTER = fakeregfile_128x64
MACRO_HALO = 2.0
MACRO_CHANNEL = 10.8

# Pins
PIN_LAYER = M5
SOUTH_PIN_SPAN = 0.80
NORTH_PIN_SPAN = 0.90
# Pins 0.8 um deep, so that the top's wires end inside them clear of the wiring that meets their inner end
PIN_WIDTH = 0.024
PIN_DEPTH = 0.8
# M6 of this block stays this far from its pin edges, for the top's vias onto the pins
PIN_EDGE_KEEPOUT = 0.8
# The top's wires reach 0.5 um into a partition on the pin layer, so its own wires there keep 0.6 um clear
PIN_ACCESS_BAND = 0.6

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Spine bands on M6, as fractions of the core height, kept free for the top
M6_FREE_BANDS = 0.16:0.335 0.665:0.84

# Power grid
TAP_DISTANCE = 25
RAIL_PITCH = 0.54
M5_STRAP_WIDTH = 0.12
M5_STRAP_SPACING = 0.072
M5_STRAP_PITCH = 5.4
M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_STRAP_PITCH = 5.4
SRAM_M5_STRAP_PITCH = 2.7
SRAM_M5_STRAP_OFFSET = 0.6

# Placement
PLACE_DENSITY = 0.62
PLACE_SEED = 1

# Spare cells (see Spare cells in the specification's floorplan section)
SPARE_PITCH = 17.6
SPARE_MIN_CELLS = 40
# Every logic cell within this distance of a cluster, 4 um inside the 36 um bound for legalization and later cells
SPARE_REACH = 32
SPARE_LOGIC = INVx1:2 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 AOI22x1:1 OAI22x1:1 AO22x1:1 XOR2x1:1 AND4x1:1 OR4x1:1
SPARE_FLOP = SDFHx1
SPARE_DOMAINS = bclk cclk
