#!/usr/bin/env python3
"""Floorplan and scan targets of the placed channel partition."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_lef_sizes, read_netlist_instances, read_settings  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE_PCT = 2.0


class Def:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
        self.die = [float(value) / self.units for value in box]
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", self.section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            if place:
                self.components[match.group(1).replace("\\", "")] = (
                    match.group(2), float(place.group(2)) / self.units, float(place.group(3)) / self.units,
                    place.group(4))
            else:
                self.components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name and "USE POWER" not in entry and "USE GROUND" not in entry:
                self.pins[name.group(1).replace("\\", "")] = (
                    float(place.group(1)) / self.units if place else None,
                    float(place.group(2)) / self.units if place else None,
                    layer.group(1) if layer else None)
        self.nets = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            self.nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        self.special = []
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)",
                                               self.section(text, "SPECIALNETS")):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            self.special.append((layer, float(width) / self.units, coordinates))
        self.blockages = re.findall(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    self.section(text, "BLOCKAGES"), re.S)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def interface_south_order(path):
    """The channel port's pins, west to east, as the interface document orders them for the top."""
    text = Path(path).read_text()
    section = text[text.index("Channel ports (cclk<N>, south edge)"):]
    section = section[:section.index("Register map")]
    names = re.findall(r"\*\s+-\s+\d+\s*\n\s+-\s+``([^`]+)``", section)
    partition = []
    for name in names:
        name = re.sub(r"\[.*\]$", "", name)
        name = re.sub(r"^ch<N>_", "", name).replace("<N>", "")
        partition.append(name)
    return partition


def base_and_bit(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--chains", type=int, required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    plan = json.loads(Path(options.plan).read_text())
    sizes = read_lef_sizes(options.lef)
    failures = []

    def check(condition, text):
        print(f"floorplan check: {'pass' if condition else 'FAIL'} {text}")
        if not condition:
            failures.append(text)

    # Starting utilization at the floorplan, from the synthesized cells
    floorplan = Def(options.floorplan_def)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", Path(options.floorplan_def).read_text(), re.M)
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in read_netlist_instances(options.netlist))
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    check(abs(utilization - target) <= TOLERANCE_PCT and rows,
          f"utilization at the floorplan {utilization:.1f}% against {target:.0f}%")
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    check(1.8 <= width / height <= 2.2, f"outline {width:.2f} x {height:.2f} um, about 2:1")

    placed = Def(options.placed_def)
    check(placed.die == floorplan.die, "outline unchanged since the floorplan")

    # Macros mirrored at the south centre, their pin edges facing one channel
    macros = {name: entry for name, entry in placed.components.items() if sizes.get(entry[0], (0, 0, ""))[2] == "BLOCK"}
    check(len(macros) == 2, f"{len(macros)} macros placed")
    centre = (placed.die[0] + placed.die[2]) / 2
    boxes = {}
    for name, (master, x, y, orientation) in macros.items():
        macro_width, macro_height, _ = sizes[master]
        boxes[name] = (x, y, x + macro_width, y + macro_height)
        strip = plan["core"][1] + float(settings["SOUTH_STRIP"])
        check(y is not None and strip - 0.5 <= y <= strip + 0.5,
              f"macro {name} stands on the south strip of cclk logic, at {y:.2f} um")
    if len(boxes) == 2:
        west, east = sorted(boxes, key=lambda name: boxes[name][0])
        # Pins lie on the macro's west edge in R0 (N) and on its east edge mirrored (MY, FN)
        check(macros[west][3] in ("FN", "MY"), f"west macro {west} mirrored (pins east), {macros[west][3]}")
        check(macros[east][3] in ("N", "R0"), f"east macro {east} upright (pins west), {macros[east][3]}")
        gap_centre = (boxes[west][2] + boxes[east][0]) / 2
        check(abs(gap_centre - centre) <= 0.05 * width, f"shared channel at {gap_centre:.1f} um, die centre {centre:.1f} um")

    # Keep-out around each macro
    halo = float(settings["MACRO_HALO"])
    intruders = []
    for name, (master, x, y, _) in placed.components.items():
        if name in macros or x is None or master not in sizes:
            continue
        cell_width, cell_height, _ = sizes[master]
        for box in boxes.values():
            if x < box[2] + halo - 1e-3 and x + cell_width > box[0] - halo + 1e-3 and \
                    y < box[3] + halo - 1e-3 and y + cell_height > box[1] - halo + 1e-3:
                intruders.append(name)
    check(not intruders, f"keep-out of {halo} um around the macros ({len(intruders)} cells inside)")
    unplaced = [name for name, entry in placed.components.items() if entry[1] is None]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # Pin sides: the channel port on the south edge in the controller's order, every other pin north
    south_bases = interface_south_order(options.interface)
    south, wrong = [], []
    for name, (x, y, layer) in placed.pins.items():
        base, bit = base_and_bit(name)
        edge = "south" if abs(y - placed.die[1]) < 0.5 else "north" if abs(y - placed.die[3]) < 0.5 else "side"
        wanted = "south" if base in south_bases else "north"
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge")
        if base in south_bases:
            south.append((south_bases.index(base), bit, x))
    check(not wrong, "pin sides per the interface" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    order = [x for _, _, x in sorted(south)]
    check(order == sorted(order) and len(set(order)) == len(order), "channel port in the controller's order, west to east")

    # Routing layers of the partition
    top = settings["MAX_ROUTING_LAYER"]
    check(top == "M6", f"signal routing up to {top}")
    high = [name for name, (_, _, layer) in placed.pins.items() if layer and LAYERS.index(layer) > LAYERS.index("M6")]
    high += [layer for layer, _, _ in placed.special if LAYERS.index(layer) > LAYERS.index("M6")]
    check(not high, "no pin or supply shape above M6")

    # Spine bands on M6 free of supply straps, blocked for the partition's own signals, a third of the core
    bands = plan["m6_free_bands"]
    share = sum(high - low for low, high in bands) / (core[3] - core[1])
    check(share >= 1 / 3 - 0.01, f"M6 bands take {100 * share:.1f}% of the core height")
    in_band = 0
    for layer, wire_width, points in placed.special:
        if layer != "M6":
            continue
        for _, y in points:
            if y == "*":
                continue
            centre_y = float(y) / placed.units
            for low, high in bands:
                if centre_y + wire_width / 2 > low and centre_y - wire_width / 2 < high:
                    in_band += 1
    check(in_band == 0, f"no M6 supply strap in a band ({in_band} found)")
    blocked = [(float(y0) / placed.units, float(y1) / placed.units) for layer, _, y0, _, y1 in placed.blockages if layer == "M6"]
    covered = all(any(abs(low - y0) < 0.01 and abs(high - y1) < 0.01 for y0, y1 in blocked) for low, high in bands)
    check(covered, "each band has its M6 routing blockage")

    # Scan chains from scan_in to scan_out, through repair buffers
    masters = {name: entry[0] for name, entry in placed.components.items()}
    output_of = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if pin in ("Y", "QN"):
                output_of[inst] = net

    def reach(net):
        """The net and every net behind buffers on it."""
        nets, todo = [], [net]
        while todo:
            current = todo.pop()
            nets.append(current)
            for inst, pin in placed.nets.get(current, []):
                if pin == "A" and masters.get(inst, "").startswith("BUF") and inst in output_of:
                    todo.append(output_of[inst])
        return nets

    def loads(net, wanted):
        return [(inst, pin) for current in reach(net) for inst, pin in placed.nets.get(current, []) if pin in wanted]

    chains = 0
    on_chain = set()
    for port in sorted(name for name in placed.pins if name.startswith("scan_in")):
        net = next((net for net, terms in placed.nets.items() if ("PIN", port) in terms), None)
        flops = [inst for inst, _ in loads(net, {"SI"})] if net else []
        length = 0
        reached = False
        while len(flops) == 1 and flops[0] not in on_chain:
            on_chain.add(flops[0])
            length += 1
            qn = output_of.get(flops[0])
            gates = [inst for inst, _ in loads(qn, {"A"}) if masters.get(inst, "").startswith("AND")]
            ends = [inst for inst, pin in loads(qn, {"scan_out"}) if inst == "PIN"]
            if any(any(inst == "PIN" and pin.startswith("scan_out") for inst, pin in loads(output_of.get(gate), {"scan_out"} | {f"scan_out[{bit}]" for bit in range(64)}))
                   for gate in gates) or ends:
                reached = True
                break
            flops = [inst for inst, _ in loads(qn, {"SI"})]
        if reached and length:
            chains += 1
    scan_flops = [name for name, entry in placed.components.items() if entry[0].startswith("SDFH")]
    check(chains == options.chains, f"{chains} scan chains from scan_in to scan_out, {options.chains} planned")
    check(len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")

    if failures:
        sys.exit(f"floorplan check: {len(failures)} failed")
    print("floorplan check: all pass")


if __name__ == "__main__":
    main()
