#!/usr/bin/env python3
"""Partition floorplan: outline from the synthesized area, FIFO macros at the south centre."""

import argparse
import json
import math
import sys
from pathlib import Path

from settings import read_lef_sizes, read_netlist_instances, read_settings, snap

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M6_PITCH = 0.064
M6_OFFSET = 0.016


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    sizes = read_lef_sizes(options.lef)
    instances = read_netlist_instances(options.netlist)

    # Sum the synthesized area
    cell_area = 0.0
    macros = []
    unknown = set()
    for master, name in instances:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros.append((name, master, width, height))
        else:
            cell_area += width * height
    if unknown:
        sys.exit(f"floorplan: masters without a LEF size: {' '.join(sorted(unknown))}")
    macro_area = sum(width * height for _, _, width, height in macros)
    print(f"floorplan: {len(instances) - len(macros)} cells of {cell_area:.1f} um2, "
          f"{len(macros)} macros of {macro_area:.1f} um2")

    # Size the core for the starting utilization at the planned aspect
    utilization = float(settings["CORE_UTILIZATION"]) / 100.0
    aspect = float(settings["CORE_ASPECT"])
    core_area = (cell_area + macro_area) / utilization
    core_height = math.ceil(math.sqrt(core_area * aspect) / ROW_HEIGHT) * ROW_HEIGHT
    core_width = math.ceil(core_area / core_height / SITE_WIDTH) * SITE_WIDTH
    margin = float(settings["CORE_MARGIN"])
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    achieved = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {achieved:.1f}%")

    # Mirror the FIFO macros about the centre line so both pin edges face the shared channel
    placed = []
    fifo = sorted(entry for entry in macros if entry[1] == settings["MACRO_MASTER"])
    if len(fifo) != 2:
        sys.exit(f"floorplan: expected two {settings['MACRO_MASTER']} macros, found {len(fifo)}")
    channel = float(settings["MACRO_CHANNEL"])
    centre = margin + core_width / 2
    bottom = math.ceil((margin + float(settings["SOUTH_STRIP"])) / M4_PITCH) * M4_PITCH
    for (name, master, width, height), orientation, left in (
            (fifo[0], "MY", centre - channel / 2 - fifo[0][2]),
            (fifo[1], "R0", centre + channel / 2)):
        placed.append({"name": name, "master": master, "orientation": orientation,
                       "x": round(snap(left, SITE_WIDTH), 4), "y": round(bottom, 4),
                       "width": width, "height": height})
    if len(macros) != len(fifo):
        sys.exit("floorplan: macros other than the return FIFO have no place in this plan")

    # Spine bands on M6, snapped to its tracks
    bands = []
    for band in settings["M6_FREE_BANDS"].split():
        low, high = (float(value) for value in band.split(":"))
        bands.append([round(snap(margin + low * core_height, M6_PITCH, M6_OFFSET), 4),
                      round(snap(margin + high * core_height, M6_PITCH, M6_OFFSET), 4)])

    # Write the router's commands
    lines = [
        "# Outline and macros, written by flow/floorplan.py",
        f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}",
    ]
    for macro in placed:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}} "
                     f"-orientation {macro['orientation']} -exact")
    Path(options.tcl).write_text("\n".join(lines) + "\n")

    plan = {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)],
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization_pct": round(achieved, 2),
        "macros": placed,
        "macro_halo_um": float(settings["MACRO_HALO"]),
        "m6_free_bands": bands,
    }
    Path(options.plan).write_text(json.dumps(plan, indent=2) + "\n")


if __name__ == "__main__":
    main()
