#!/usr/bin/env python3
"""Pins of a level. A partition has its channel port on the south edge in the controller's order and its links to
the top on the north. The top puts each channel port straight below its partition's pins."""

import argparse
import json
import re
import sys
from pathlib import Path

from settings import read_def_pins, read_lef_pins, read_settings, snap

TRACK_PITCH = {"M5": 0.048, "M3": 0.036, "M4": 0.048}
TRACK_OFFSET = {"M5": 0.012, "M3": 0.009, "M4": 0.012}

# Edge order from west to east; bus bits go from bit 0 up
SOUTH = ["cclk", "crst_n", "cmd_valid", "cmd_ready", "cmd_data", "rd_valid", "rd_data"]
NORTH = ["scan_mode", "scan_en", "scan_in", "scan_out",
         "cfg_enable", "cfg_bank_map",
         "req_valid", "req_ready", "req_addr", "req_tag",
         "bclk", "brst_n",
         "ret_valid", "ret_ready", "ret_data", "ret_tag", "ret_beat", "ret_drop",
         "sts_down", "sts_drop_count"]

# Top edges; a channel's pins take the partition's names with the channel's prefix
CHANNEL_PORTS = {"cclk": "cclk{n}", "crst_n": "crst{n}_n"}
TOP_NORTH = ["out_data"]
TOP_NORTH_MIDDLE = ["out_valid", "out_ready"]
TOP_WEST = ["apb_prdata", "apb_pready", "apb_pslverr", "apb_pwdata", "apb_paddr", "apb_pwrite", "apb_penable",
            "apb_psel", "presetn", "pclk", "grant_amount", "grant_queue", "grant_valid"]
TOP_EAST = ["scan_mode", "scan_en", "scan_in", "scan_out"]
# The scan clock enters beside bclk, next to the root muxes
TOP_SOUTH_CENTRE = ["bclk", "scan_clk", "brst_n"]


def split_name(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def order_edge(ports, names, edge):
    ordered = []
    for base in names:
        bits = sorted(index for name, index in ports if name == base)
        if not bits:
            sys.exit(f"pins: no port {base} for the {edge} edge")
        ordered += [base if index < 0 else f"{base}[{index}]" for index in bits]
    return ordered


def spread(names, die, span, layer, y):
    pitch = TRACK_PITCH[layer]
    offset = TRACK_OFFSET[layer]
    width = die[2] - die[0]
    tracks = max(2, int(span * width / max(1, len(names) - 1) / pitch))
    step = tracks * pitch
    first = die[0] + width / 2 - step * (len(names) - 1) / 2
    first = round((first - offset) / pitch) * pitch + offset
    if first < die[0] + pitch or first + step * (len(names) - 1) > die[2] - pitch:
        sys.exit(f"pins: {len(names)} pins do not fit the edge at {step:.3f} um")
    return [(name, first + step * position, y) for position, name in enumerate(names)]


def spread_between(names, low, high, layer, fixed, vertical_edge):
    """Pins evenly over low to high along one edge, on the layer's tracks, the first name nearest low."""
    pitch = TRACK_PITCH[layer]
    offset = TRACK_OFFSET[layer]
    step = int((high - low) / max(1, len(names) - 1) / pitch) * pitch
    if step < 2 * pitch:
        sys.exit(f"pins: {len(names)} pins do not fit between {low:.1f} and {high:.1f} um")
    first = snap((low + high - step * (len(names) - 1)) / 2, pitch, offset)
    placed = []
    for position, name in enumerate(names):
        along = first + step * position
        placed.append((name, fixed, along) if vertical_edge else (name, along, fixed))
    return placed


def top_pins(settings, ports, die, plan, partition_lef):
    """South: channel ports under their partitions and bclk at the centre. North: the output over the ROB.
    West: APB and grants. East: scan data and controls."""
    layer = settings["PIN_LAYER"]
    side_layer = settings["SIDE_PIN_LAYER"]
    names = {f"{base}[{index}]" if index >= 0 else base for base, index in ports}
    placed = []

    # Each channel port straight below its partition's own pin, in the partition's order
    partition_pins = read_lef_pins(partition_lef, settings["PARTITION_MASTER"])
    blocks = {entry["name"]: entry for entry in plan["macros"] if entry["name"] in plan["partitions"]}
    for number, instance in enumerate(plan["partitions"]):
        block = blocks[instance]
        for pin in order_edge([split_name(name) for name in partition_pins], SOUTH, "partition south"):
            base, index = split_name(pin)
            top_base = CHANNEL_PORTS.get(base, "ch{n}_" + base).format(n=number)
            top_name = top_base if index < 0 else f"{top_base}[{index}]"
            if top_name not in names:
                sys.exit(f"pins: no top port {top_name} for {instance}/{pin}")
            pin_layer, x, _ = partition_pins[pin]
            if pin_layer != layer:
                sys.exit(f"pins: {instance}/{pin} is on {pin_layer}, not {layer}")
            placed.append((top_name, round(block["x"] + x, 4), die[1]))

    # Clocks and reset at the centre of the south edge, in the channel between the middle partitions
    centre = (die[0] + die[2]) / 2
    south_centre = order_edge(ports, TOP_SOUTH_CENTRE, "south")
    placed += spread_between(south_centre, centre - 0.5, centre + 0.5, layer, die[1], False)

    # Output over the ROB, bit 0 at the west, so that each lane's bits lie over its banks. The handshake sits in the
    # middle of the row, as near to every lane as it can be.
    rob = plan["rob"]
    north = order_edge(ports, TOP_NORTH, "north")
    north[len(north) // 2:len(north) // 2] = order_edge(ports, TOP_NORTH_MIDDLE, "north")
    placed += spread_between(north, rob[0], rob[2], layer, die[3], False)

    # APB and grants on the west edge, grants lowest, beside the credit macros
    span = float(settings["EDGE_PIN_SPAN"])
    low, high = plan["link_strip"][1], die[3] - (1 - span) * (die[3] - plan["link_strip"][1])
    sides = spread_between(order_edge(ports, TOP_WEST, "west")[::-1], low, high, side_layer, die[0], True)

    # Scan data and controls on the east edge
    low, high = die[1] + (1 - span) * (die[3] - die[1]) / 2, die[3] - (1 - span) * (die[3] - die[1]) / 2
    sides += spread_between(order_edge(ports, TOP_EAST, "east"), low, high, side_layer, die[2], True)

    layers = {name: layer for name, _, _ in placed}
    layers.update({name: side_layer for name, _, _ in sides})
    return placed + sides, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", help="floorplan plan, for the top")
    parser.add_argument("--partition-lef", help="abstract of the partition, for the top")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    pins, die = read_def_pins(options.def_file)
    ports = [split_name(name) for name, _ in pins]

    # Put every port on its edge
    if settings.get("LEVEL") == "top":
        if not options.plan or not options.partition_lef:
            sys.exit("pins: the top needs the floorplan plan and the partition's LEF")
        plan = json.loads(Path(options.plan).read_text())
        placed, layers = top_pins(settings, ports, die, plan, options.partition_lef)
    else:
        south = order_edge(ports, SOUTH, "south")
        north = order_edge(ports, NORTH, "north")
        layer = settings["PIN_LAYER"]
        placed = spread(south, die, float(settings["SOUTH_PIN_SPAN"]), layer, die[1])
        placed += spread(north, die, float(settings["NORTH_PIN_SPAN"]), layer, die[3])
        layers = {name: layer for name, _, _ in placed}
    left_over = sorted({name for name, _ in pins} - {name for name, _, _ in placed})
    if left_over:
        sys.exit(f"pins: ports without an edge: {' '.join(left_over)}")
    if len({name for name, _, _ in placed}) != len(placed):
        sys.exit("pins: a port placed twice")

    # A partition's pins reach into it, so that the top's wires end inside them clear of its own wiring
    size = f" -pin_size {{{settings['PIN_WIDTH']} {settings['PIN_DEPTH']}}}" if "PIN_DEPTH" in settings else ""
    lines = ["# Pin places, written by flow/pins.py"]
    for name, x, y in placed:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layers[name]} -location {{{x:.3f} {y:.3f}}}{size} "
                     f"-force_to_die_boundary")

    # With its pins in place, a partition keeps its own wires off the pin layer in the bands along its pin edges,
    # which the top's wires reach into, between the pins; there the top meets only the pins
    if "PIN_ACCESS_BAND" in settings:
        band = float(settings["PIN_ACCESS_BAND"])
        clear = 5 * float(settings["PIN_WIDTH"])
        half = float(settings["PIN_WIDTH"]) / 2
        lines += ["", "# Pin bands, blocked between the pins"]
        for edge_y, low, high in ((die[1], die[1], die[1] + band), (die[3], die[3] - band, die[3])):
            xs = sorted(x for _, x, y in placed if y == edge_y)
            edges = [die[0] - half - clear] + xs + [die[2] + half + clear]
            for left, right in zip(edges, edges[1:]):
                x0, x1 = left + half + clear, right - half - clear
                if x1 > x0:
                    lines.append(f"create_obstruction -layer {layer} -region {{{x0:.3f} {low:.3f} {x1:.3f} {high:.3f}}}")
    Path(options.tcl).write_text("\n".join(lines) + "\n")
    edges = {}
    for name, x, y in placed:
        edge = "south" if y == die[1] else "north" if y == die[3] else "west" if x == die[0] else "east"
        edges[edge] = edges.get(edge, 0) + 1
    print("pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in edges.items()))


if __name__ == "__main__":
    main()
