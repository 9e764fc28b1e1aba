#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level: the channel partition or the top."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_lef_pins, read_lef_sizes, read_netlist_instances, read_settings  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE_PCT = 2.0


class Def:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path, shapes=True):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
        self.die = [float(value) / self.units for value in box]
        self.declared = {name: int(count) for name, count in
                         re.findall(r"^(COMPONENTS|PINS|NETS) (\d+) ;", text, re.M)}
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
        self.pin_directions = {}
        self.supply_pins = 0
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            if name and ("USE POWER" in entry or "USE GROUND" in entry):
                self.supply_pins += 1
            elif name:
                self.pins[name.group(1).replace("\\", "")] = (
                    float(place.group(1)) / self.units if place else None,
                    float(place.group(2)) / self.units if place else None,
                    layer.group(1) if layer else None)
                self.pin_directions[name.group(1).replace("\\", "")] = direction.group(1) if direction else None

        # Connections only: a routed net's wiring follows its first option
        self.nets = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            connections = match.group(2).split("+", 1)[0]
            self.nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        self.special = []
        self.blockages = []
        if not shapes:
            return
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


def read_lef_cells(paths):
    """Class and the direction of every signal pin of every macro in the given LEF files."""
    classes = {}
    pins = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pin = None
                classes[name] = ""
                pins[name] = {}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not classes[name]:
                classes[name] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                pins[name][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[name].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return classes, pins


def base_name(master):
    """A kit cell's name without its track and Vt suffix."""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def physical_only(master, cell_class):
    """Taps, fillers and decaps, which carry no logic."""
    kind = cell_class.split()[1:2]
    return kind in (["WELLTAP"], ["SPACER"], ["ENDCAP"]) or re.match(r"^(TAPCELL|FILLER|DECAP)", master) is not None


def cell_box(entry, sizes):
    """Outline of a placed component in microns."""
    master, x, y, orientation = entry
    width, height, _ = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def drivers(placed, directions, net):
    """Output pins and input ports on a net."""
    found = []
    for inst, pin in placed.nets.get(net, []):
        if inst == "PIN":
            if placed.pin_directions.get(pin) in ("INPUT", "INOUT"):
                found.append((inst, pin))
        elif inst in placed.components and \
                directions.get(placed.components[inst][0], {}).get(pin) in ("OUTPUT", "INOUT"):
            found.append((inst, pin))
    return found


def spare_plan_cells(spares):
    """Cluster and record of every planned spare cell, by instance name."""
    return {cell["name"]: (cluster["name"], cell) for cluster in spares["clusters"] for cell in cluster["cells"]}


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


def check_partition(options, settings, plan, sizes, check):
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
    return placed


def pin_edge(die, x, y):
    """The die edge that a pin stands on."""
    distances = {"south": abs(y - die[1]), "north": abs(y - die[3]), "west": abs(x - die[0]), "east": abs(x - die[2])}
    return min(distances, key=distances.get)


def check_top(options, settings, plan, sizes, check):
    floorplan = Def(options.floorplan_def)
    placed = Def(options.placed_def)
    check(placed.die == floorplan.die, "outline unchanged since the floorplan")
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]

    # Partitions: a row on the south edge in channel order, all R0, channels of at most 12 um
    partition_master = settings["PARTITION_MASTER"]
    block_width, block_height, _ = sizes[partition_master]
    blocks = sorted((name for name, entry in placed.components.items() if entry[0] == partition_master),
                    key=lambda name: placed.components[name][1])
    check(len(blocks) == int(settings["PARTITIONS"]), f"{len(blocks)} partitions placed")
    check(blocks == sorted(blocks, key=lambda name: int(re.sub(r"\D", "", name))),
          "partitions in channel order, west to east: " + " ".join(blocks))
    check(all(placed.components[name][3] in ("N", "R0") for name in blocks), "every partition in R0")
    rows = {placed.components[name][2] for name in blocks}
    check(len(rows) == 1 and min(rows) < 0.05 * height, f"partitions on one row along the south edge, at {min(rows):.2f} um")
    channels = [placed.components[east][1] - placed.components[west][1] - block_width for west, east in zip(blocks, blocks[1:])]
    check(channels and max(channels) <= float(settings["PARTITION_CHANNEL"]) + 1e-6 and min(channels) > 0,
          f"channels between partitions of {min(channels):.3f} to {max(channels):.3f} um")
    check(abs(width - (2 * placed.components[blocks[0]][1] + len(blocks) * block_width + sum(channels))) < 0.01,
          f"die {width:.3f} x {height:.3f} um, from the row of partitions and its end margins")

    # Channel ports straight below their partition's pins, in the controller's order
    partition_lef = next(path for path in options.lef if f"MACRO {partition_master}\n" in Path(path).read_text(errors="replace"))
    partition_pins = read_lef_pins(partition_lef, partition_master)
    south_bases = interface_south_order(options.interface)
    misplaced, disorder = [], 0
    for number, name in enumerate(blocks):
        origin = placed.components[name][1]
        order = []
        for pin, (layer, x, y) in partition_pins.items():
            base, bit = base_and_bit(pin)
            if base not in south_bases:
                continue
            top_base = {"cclk": f"cclk{number}", "crst_n": f"crst{number}_n"}.get(base, f"ch{number}_{base}")
            top_name = top_base if bit < 0 else f"{top_base}[{bit}]"
            top_x, top_y, _ = placed.pins.get(top_name, (None, None, None))
            if top_x is None or abs(top_x - (origin + x)) > 0.001 or pin_edge(placed.die, top_x, top_y) != "south":
                misplaced.append(top_name)
            else:
                order.append((south_bases.index(base), bit, top_x))
        xs = [x for _, _, x in sorted(order)]
        disorder += xs != sorted(xs)
    check(not misplaced, "every channel port straight below its partition's pin" +
          (f": {', '.join(misplaced[:5])}" if misplaced else ""))
    check(not disorder, "channel ports in the controller's order, west to east")

    # Other pins by edge
    wanted = {"out_": "north", "grant_": "west", "apb_": "west", "pclk": "west", "presetn": "west",
              "scan_clk": "south", "scan_": "east", "bclk": "south", "brst_n": "south"}
    wrong = []
    for name, (x, y, layer) in placed.pins.items():
        edge = next((side for prefix, side in wanted.items() if name.startswith(prefix)), None)
        if edge and pin_edge(placed.die, x, y) != edge:
            wrong.append(f"{name} on the {pin_edge(placed.die, x, y)} edge")
    check(not wrong, "output north, grants and APB west, scan east, bclk and scan_clk south" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    centre = (placed.die[0] + placed.die[2]) / 2
    check(all(abs(placed.pins[name][0] - centre) < 0.01 * width for name in ("bclk", "scan_clk", "brst_n")),
          "bclk, scan_clk and brst_n at the centre of the south edge")

    # ROB banks in mirrored pairs at the centre, under the output pins
    rob_master = settings["ROB_MASTER"]
    banks = sorted((entry[1], name) for name, entry in placed.components.items() if entry[0] == rob_master)
    bank_width = sizes[rob_master][0]
    pairs = [banks[index:index + 2] for index in range(0, len(banks), 2)]
    mirrored = all(len(pair) == 2 and {placed.components[pair[0][1]][3], placed.components[pair[1][1]][3]} in ({"N", "FN"}, {"R0", "MY"})
                   and pair[1][0] - pair[0][0] - bank_width < float(settings["ROB_PAIR_GAP"]) + 0.06 for pair in pairs)
    check(len(banks) == 16 and mirrored, f"{len(banks)} ROB banks in back-to-back mirrored pairs, pins facing the channels")
    rob_left, rob_right = banks[0][0], banks[-1][0] + bank_width
    check(abs((rob_left + rob_right) / 2 - centre) < 0.01 * width, f"ROB centred at {(rob_left + rob_right) / 2:.1f} um")
    outputs = [x for name, (x, y, layer) in placed.pins.items() if name.startswith("out_")]
    check(outputs and rob_left <= min(outputs) and max(outputs) <= rob_right, "output pins over the ROB")

    # Credit and head-pointer macros west of the ROB, pins facing a shared channel in each pair
    west = sorted((entry[1], name) for name, entry in placed.components.items()
                  if entry[0] in settings["WEST_MACRO_MASTERS"].split())
    facing = all(placed.components[first][3] in ("FN", "MY") and placed.components[second][3] in ("N", "R0")
                 for (_, first), (_, second) in zip(west[0::2], west[1::2]))
    check(len(west) == 8 and facing and max(x for x, _ in west) < rob_left,
          f"{len(west)} credit and head-pointer macros west of the ROB, in pairs facing a shared channel")

    # Keep-out around every macro and partition, but for the rows under the partitions, which hold the channel
    # ports' buffers and clock muxes and end one row short of the partition's edge
    halo = float(settings["MACRO_HALO"])
    boxes = [(entry[1], entry[2], entry[1] + sizes[entry[0]][0], entry[2] + sizes[entry[0]][1], entry[0])
             for entry in placed.components.values() if sizes.get(entry[0], (0, 0, ""))[2] == "BLOCK"]
    row_height = 0.27
    intruders = 0
    under = 0
    for name, (master, x, y, _) in placed.components.items():
        if x is None or master not in sizes or sizes[master][2] == "BLOCK":
            continue
        cell_width, cell_height, _ = sizes[master]
        for box in boxes:
            if not (x < box[2] + halo - 1e-3 and x + cell_width > box[0] - halo + 1e-3 and
                    y < box[3] + halo - 1e-3 and y + cell_height > box[1] - halo + 1e-3):
                continue
            if box[4] == partition_master and box[0] - 1e-3 <= x and x + cell_width <= box[2] + 1e-3 \
                    and y + cell_height <= box[1] - row_height + 1e-3:
                under += 1
            else:
                intruders += 1
            break
    check(not intruders, f"keep-out of {halo} um around macros and partitions ({intruders} cells inside, "
                         f"{under} in the rows under the partitions)")
    unplaced = [name for name, entry in placed.components.items() if entry[1] is None]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # Utilization of the rows that the macros and keep-outs leave
    core = plan["core"]
    cells = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in placed.components.values()
                if entry[0] in sizes and sizes[entry[0]][2] != "BLOCK")
    rows = sum(float(count) * 0.054 * 0.27 for count in
               re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+1", Path(options.placed_def).read_text(), re.M))
    check(rows > 0, f"standard cells {cells:.0f} um2 in {rows:.0f} um2 of rows ({100 * cells / max(rows, 1):.1f}%), "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    # Routing layers: signals up to M7, M8 and M9 for supply only, and M6 over a partition only in its bands
    top = settings["MAX_ROUTING_LAYER"]
    check(top == "M7", f"signal routing up to {top}")
    high = [name for name, (_, _, layer) in placed.pins.items() if layer and LAYERS.index(layer) > LAYERS.index("M7")]
    check(not high, "no signal pin above M7")
    supply_layers = {layer for layer, _, _ in placed.special}
    check({"M8", "M9"} <= supply_layers, "supply mesh on M8 and M9")
    over = 0
    for layer, wire_width, points in placed.special:
        # Vias to the partition's own M6 straps stand there by design; they come with no width
        if layer != "M6" or wire_width == 0:
            continue
        ys = [float(y) / placed.units for _, y in points if y != "*"]
        xs = [float(x) / placed.units for x, _ in points if x != "*"]
        for name in blocks:
            _, x0, y0, _ = placed.components[name]
            if xs and ys and min(xs) < x0 + block_width and max(xs) > x0 and min(ys) < y0 + block_height and max(ys) > y0:
                over += 1
    check(over == 0, f"no top M6 supply strap over a partition ({over} found)")
    blocked = [tuple(float(value) / placed.units for value in box[1:]) for box in placed.blockages if box[0] == "M6"]
    bands = plan["m6_free_bands"]
    uncovered = 0
    for name in blocks:
        _, x0, y0, _ = placed.components[name]
        edges = sorted([y0, y0 + block_height] + [value for band in bands for value in band])
        for low, high in zip(edges[0::2], edges[1::2]):
            uncovered += not any(abs(box[0] - x0) < 0.01 and abs(box[1] - low) < 0.01 and abs(box[3] - high) < 0.01
                                 for box in blocked)
    check(uncovered == 0, f"M6 over each partition blocked outside its spine bands ({uncovered} gaps)")
    return placed


def check_chains(placed, expected, check):
    """Scan chains from scan_in to scan_out, through repair buffers and inverters."""
    masters = {name: entry[0] for name, entry in placed.components.items()}
    output_of = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if pin in ("Y", "QN"):
                output_of[inst] = net

    def reach(net):
        """The net and every net behind buffers and inverters on it."""
        nets, todo = [], [net]
        while todo:
            current = todo.pop()
            nets.append(current)
            for inst, pin in placed.nets.get(current, []):
                if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV")) and inst in output_of:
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
    flops = [name for name, entry in placed.components.items() if entry[0].startswith("SDFH")]
    scan_flops = [name for name in flops if not name.startswith("spare_")]
    chained = len(on_chain.intersection(scan_flops))
    check(chains == expected, f"{chains} scan chains from scan_in to scan_out, {expected} planned")
    check(chained == len(scan_flops), f"{chained} of {len(scan_flops)} scan flops on a chain "
                                      f"({len(flops) - len(scan_flops)} spare flops left out)")
    return on_chain


def check_spares(options, settings, plan, sizes, placed, on_chain, check):
    """Spare clusters of the plan, placed clear of the keep-outs, inputs tied, off the chains."""
    path = Path(options.spares)
    try:
        spares = json.loads(path.read_text())
        planned = spare_plan_cells(spares)
    except (OSError, ValueError, KeyError, TypeError) as error:
        check(False, f"spare plan {path} read ({error!r})")
        return
    classes, directions = read_lef_cells(options.lef)
    clusters = {cluster["name"]: cluster for cluster in spares["clusters"]}
    show = 5

    def names(items):
        return f": {', '.join(sorted(items)[:show])}" if items else ""

    # Plan against the DEF
    missing = [name for name in planned if name not in placed.components]
    wrong = [name for name, (_, cell) in planned.items()
             if name in placed.components and base_name(placed.components[name][0]) != cell["master"]]
    broken = {planned[name][0] for name in missing + wrong}
    check(planned and not missing and not wrong,
          f"{len(clusters) - len(broken)} of {len(clusters)} spare clusters complete, {len(planned) - len(missing)} of "
          f"{len(planned)} planned spare cells in the DEF ({len(missing)} missing, {len(wrong)} of another master)"
          + names(missing + wrong))
    extra = [name for name in placed.components if name.startswith("spare_") and name not in planned]
    check(not extra, f"no spare cell outside the plan ({len(extra)} found)" + names(extra))
    present = {name: placed.components[name] for name in planned if name in placed.components}
    unknown = sorted({entry[0] for entry in present.values()
                      if entry[0] not in sizes or entry[0] not in directions})
    check(not unknown, "every spare master in the LEFs" + names(unknown))
    present = {name: entry for name, entry in present.items() if entry[0] not in unknown}

    # Placement: inside the core, clear of every macro and partition and its halo
    unplaced = [name for name, entry in present.items() if entry[1] is None]
    check(not unplaced, f"every spare cell placed ({len(unplaced)} not)" + names(unplaced))
    placed_spares = {name: cell_box(entry, sizes) for name, entry in present.items() if entry[1] is not None}
    core = plan["core"]
    outside = [name for name, box in placed_spares.items() if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3
               or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    check(not outside, f"every spare cell inside the core ({len(outside)} outside)" + names(outside))
    halo = float(settings["MACRO_HALO"])
    partition_master = settings.get("PARTITION_MASTER")
    keepouts = []
    for name, entry in placed.components.items():
        if entry[1] is None or sizes.get(entry[0], (0, 0, ""))[2] != "BLOCK":
            continue
        x0, y0, x1, y1 = cell_box(entry, sizes)

        # Spares keep out of the rows under a partition as well, which the channel ports' cells hold
        bottom = float("-inf") if entry[0] == partition_master else y0 - halo
        keepouts.append((x0 - halo, bottom, x1 + halo, y1 + halo))
    inside = [name for name, box in placed_spares.items()
              if any(box[0] < keepout[2] - 1e-3 and box[2] > keepout[0] + 1e-3 and
                     box[1] < keepout[3] - 1e-3 and box[3] > keepout[1] + 1e-3 for keepout in keepouts)]
    where = "macros and partitions and the rows under the partitions" if partition_master else "macros"
    check(not inside, f"no spare cell in the {halo} um keep-out of the {where} ({len(inside)} inside)" + names(inside))

    # Connections of every spare pin
    pins = {name: {} for name in present}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if inst in pins:
                pins[inst][pin] = net
    floating = [f"{name}/{pin}" for name, entry in present.items()
                for pin, direction in directions[entry[0]].items() if direction == "INPUT" and pin not in pins[name]]
    check(not floating, f"every input of every spare cell on a net ({len(floating)} floating)" + names(floating))

    # Logic inputs and flop D, SI and SE on a tie cell of their own cluster
    untied = []
    for name, entry in present.items():
        cluster, cell = planned[name]
        inputs = {"logic": [pin for pin, direction in directions[entry[0]].items() if direction == "INPUT"],
                  "flop": ["D", "SI", "SE"]}.get(cell["role"], [])
        for pin in inputs:
            sources = drivers(placed, directions, pins[name].get(pin))
            tie = len(sources) == 1 and sources[0][0] in planned and planned[sources[0][0]][0] == cluster \
                and planned[sources[0][0]][1]["role"] == "tie"
            if not tie:
                untied.append(f"{name}/{pin}")
    roles = Counter(cell["role"] for _, cell in planned.values())
    check(not untied, f"inputs of {roles['logic']} spare logic cells and D, SI and SE of {roles['flop']} spare flops "
                      f"driven by a tie cell of their cluster ({len(untied)} not)" + names(untied))

    # Outputs open, but for the ties that hold the cluster's inputs
    driving = []
    for name, entry in present.items():
        for pin, direction in directions[entry[0]].items():
            net = pins[name].get(pin)
            if direction != "OUTPUT" or net is None:
                continue
            loads = [inst for inst, _ in placed.nets[net] if inst != name]
            if loads and (planned[name][1]["role"] != "tie" or
                          any(planned.get(inst, ("",))[0] != planned[name][0] for inst in loads)):
                driving.append(f"{name}/{pin}")
    check(not driving, f"every spare output open, but for ties on their own cluster ({len(driving)} driving)"
          + names(driving))

    # Flop clocks, and no flop on a chain
    flops = [name for name, (_, cell) in planned.items() if cell["role"] == "flop" and name in present]
    unclocked = [name for name in flops if not drivers(placed, directions, pins[name].get("CLK"))]
    check(not unclocked, f"CLK of every spare flop on a driven net ({len(unclocked)} not)" + names(unclocked))
    chained = [name for name in flops if name in on_chain]
    check(not chained, f"no spare flop on a scan chain ({len(chained)} on one)" + names(chained))

    # Area share of the standard cells, spares included
    cells = {name: entry for name, entry in placed.components.items() if entry[0] in sizes and
             sizes[entry[0]][2] != "BLOCK" and not physical_only(entry[0], classes.get(entry[0], ""))}
    total = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in cells.values())
    area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for name, entry in cells.items() if name in planned)
    share = 100 * area / total if total else 0.0
    check(1.0 <= share <= 2.0, f"spare area {area:.1f} um2, {share:.2f}% of {total:.0f} um2 of standard cells "
                               "(spares included), within 1% to 2%")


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
    parser.add_argument("--spares", required=True, help="spare plan of the placement stage")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    plan = json.loads(Path(options.plan).read_text())
    sizes = read_lef_sizes(options.lef)
    failures = []

    def check(condition, text):
        print(f"floorplan check: {'pass' if condition else 'FAIL'} {text}")
        if not condition:
            failures.append(text)

    if settings.get("LEVEL") == "top":
        placed = check_top(options, settings, plan, sizes, check)
    else:
        placed = check_partition(options, settings, plan, sizes, check)
    on_chain = check_chains(placed, options.chains, check)
    check_spares(options, settings, plan, sizes, placed, on_chain, check)

    if failures:
        sys.exit(f"floorplan check: {len(failures)} failed")
    print("floorplan check: all pass")


if __name__ == "__main__":
    main()
