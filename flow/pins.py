#!/usr/bin/env python3
"""Partition pins: the channel port on the south edge in the controller's order, the links to the top on the north."""

import argparse
import re
import sys
from pathlib import Path

from settings import read_def_pins, read_settings

TRACK_PITCH = {"M5": 0.048, "M3": 0.036}
TRACK_OFFSET = {"M5": 0.012, "M3": 0.009}

# Edge order from west to east; bus bits go from bit 0 up
SOUTH = ["cclk", "crst_n", "cmd_valid", "cmd_ready", "cmd_data", "rd_valid", "rd_data"]
NORTH = ["scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out",
         "cfg_enable", "cfg_bank_map",
         "req_valid", "req_ready", "req_addr", "req_tag",
         "bclk", "brst_n",
         "ret_valid", "ret_ready", "ret_data", "ret_tag", "ret_beat", "ret_drop",
         "sts_down", "sts_drop_count"]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    pins, die = read_def_pins(options.def_file)
    ports = [split_name(name) for name, _ in pins]

    # Put every port on its edge
    south = order_edge(ports, SOUTH, "south")
    north = order_edge(ports, NORTH, "north")
    left_over = sorted({name for name, _ in pins} - set(south) - set(north))
    if left_over:
        sys.exit(f"pins: ports without an edge: {' '.join(left_over)}")

    layer = settings["PIN_LAYER"]
    placed = spread(south, die, float(settings["SOUTH_PIN_SPAN"]), layer, die[1])
    placed += spread(north, die, float(settings["NORTH_PIN_SPAN"]), layer, die[3])
    lines = ["# Pin places, written by flow/pins.py"]
    for name, x, y in placed:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    Path(options.tcl).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(south)} on the south edge, {len(north)} on the north edge")


if __name__ == "__main__":
    main()
