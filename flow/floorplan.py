#!/usr/bin/env python3
"""Floorplans: a partition sized from its synthesized area, or the top built around the partitions' real outline."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

from settings import read_lef_pins, read_lef_sizes, read_netlist_instances, read_settings, snap, snap_down, snap_up

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M6_PITCH = 0.064
M6_OFFSET = 0.016
# Blocks and SRAMs go on a grid that keeps their M3, M4 and M5 pins on the top's tracks
BLOCK_GRID = 0.432
# Vertical tracks of M3 and M5 (offset, pitch), and the depth of an SRAM's edge pins
VERTICAL_TRACKS = ((0.009, 0.036), (0.012, 0.048))
SRAM_PIN_DEPTH = 0.024


def index_of(name):
    """The first generate index in an instance name, such as 5 in u_rob.gen_bank[5].u_bank.u_macro."""
    match = re.search(r"\[(\d+)\]|(\d+)$", name)
    if not match:
        sys.exit(f"floorplan: no index in {name}")
    return int(match.group(1) or match.group(2))


def pins_clear(entry):
    """True where no M3 or M5 track runs through the macro's edge pins."""
    edge = entry["x"] if entry["orientation"] == "R0" else entry["x"] + entry["width"] - SRAM_PIN_DEPTH
    for offset, pitch in VERTICAL_TRACKS:
        track = offset + math.ceil((edge - offset) / pitch) * pitch
        if edge + 1e-6 < track < edge + SRAM_PIN_DEPTH - 1e-6:
            return False
    return True


def clear_of_tracks(entry):
    """The SRAM moved east by the least step that keeps every vertical track out of its edge pins.

    A track through a pin only 24 nm deep lets the router drop a via onto it, and the via's metal then reaches the
    macro's supply rails and obstruction, which the router can't repair. Pins between tracks are reached along M4.
    """
    for step in range(int(BLOCK_GRID * 1000)):
        moved = dict(entry, x=round(entry["x"] + step / 1000, 4))
        if pins_clear(moved):
            return moved
    sys.exit(f"floorplan: no place clears the pins of {entry['name']} of the vertical tracks")


def partition_plan(settings, cell_area, macros):
    # Size the core for the starting utilization at the planned aspect
    macro_area = sum(width * height for _, _, width, height in macros)
    utilization = float(settings["CORE_UTILIZATION"]) / 100.0
    aspect = float(settings["CORE_ASPECT"])
    core_area = (cell_area + macro_area) / utilization
    core_height = math.ceil(math.sqrt(core_area * aspect) / ROW_HEIGHT) * ROW_HEIGHT
    core_width = math.ceil(core_area / core_height / SITE_WIDTH) * SITE_WIDTH

    # Keep an outline fixed at RTL freeze, where one is given
    if settings.get("CORE_SIZE"):
        core_width, core_height = (float(value) for value in settings["CORE_SIZE"].split())
        if round(core_width / SITE_WIDTH, 6) % 1 or round(core_height / ROW_HEIGHT, 6) % 1:
            sys.exit(f"floorplan: core {core_width} x {core_height} um is off the site grid")
    margin = float(settings["CORE_MARGIN"])
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin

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
        placed.append(clear_of_tracks({"name": name, "master": master, "orientation": orientation,
                                       "x": round(snap(left, SITE_WIDTH), 4), "y": round(bottom, 4),
                                       "width": width, "height": height}))
    if len(macros) != len(fifo):
        sys.exit("floorplan: macros other than the return FIFO have no place in this plan")

    # Spine bands on M6, snapped to its tracks
    bands = []
    for band in settings["M6_FREE_BANDS"].split():
        low, high = (float(value) for value in band.split(":"))
        bands.append([round(snap(margin + low * core_height, M6_PITCH, M6_OFFSET), 4),
                      round(snap(margin + high * core_height, M6_PITCH, M6_OFFSET), 4)])

    return {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)],
        "macros": placed,
        "macro_halo_um": float(settings["MACRO_HALO"]),
        "m6_free_bands": bands,
    }


def mirrored_pair(first, second, left, bottom, channel, facing):
    """Two macros side by side, mirrored so that their pin edges face each other (facing) or face away."""
    orientations = ("MY", "R0") if facing else ("R0", "MY")
    placed = []
    for (name, master, width, height), orientation in zip((first, second), orientations):
        entry = clear_of_tracks({"name": name, "master": master, "orientation": orientation,
                                 "x": round(snap_up(left, SITE_WIDTH), 4), "y": round(bottom, 4),
                                 "width": width, "height": height})
        placed.append(entry)
        left = entry["x"] + width + channel
    return placed, left - channel


def top_plan(settings, macros, sizes, partition):
    margin = float(settings["CORE_MARGIN"])
    by_master = {}
    for entry in macros:
        by_master.setdefault(entry[1], []).append(entry)
    for entries in by_master.values():
        entries.sort(key=lambda entry: index_of(entry[0]))

    # Partitions in a row on the south edge, in channel order, on a pitch that keeps their pins on the top's tracks
    blocks = by_master.pop(settings["PARTITION_MASTER"], [])
    if len(blocks) != int(settings["PARTITIONS"]):
        sys.exit(f"floorplan: expected {settings['PARTITIONS']} partitions, found {len(blocks)}")
    block_width, block_height, _ = sizes[settings["PARTITION_MASTER"]]
    pitch = snap_down(block_width + float(settings["PARTITION_CHANNEL"]), BLOCK_GRID)
    west = snap_up(float(settings["END_MARGIN"]), BLOCK_GRID)
    block_y = float(settings["PARTITION_Y"])
    die_width = 2 * west + (len(blocks) - 1) * pitch + block_width
    partitions = []
    for number, (name, master, width, height) in enumerate(blocks):
        partitions.append({"name": name, "master": master, "orientation": "R0",
                           "x": round(west + number * pitch, 4), "y": block_y, "width": width, "height": height})

    # Link strip above the row, then the SRAMs on one baseline
    macro_y = snap_up(block_y + block_height + float(settings["LINK_STRIP"]), BLOCK_GRID)

    # ROB banks in mirrored pairs at the centre, pins facing the channels between pairs. Lane b of every group
    # lies under out_data bits 128*b to 128*b+127, so the pairs go west to east by lane.
    banks = by_master.pop(settings["ROB_MASTER"], [])
    lanes = int(settings["ROB_LANES"])
    groups = len(banks) // lanes
    if groups * lanes != len(banks) or groups % 2:
        sys.exit(f"floorplan: {len(banks)} ROB banks do not form pairs of {lanes} lanes")
    bank_width, bank_height, _ = sizes[settings["ROB_MASTER"]]
    rob_channel = snap_up(float(settings["ROB_CHANNEL"]), SITE_WIDTH)
    pairs = len(banks) // 2
    rob_width = pairs * (2 * bank_width + float(settings["ROB_PAIR_GAP"])) + (pairs - 1) * rob_channel
    left = snap(die_width / 2 - rob_width / 2, BLOCK_GRID)
    rob_left = left
    placed = []
    for pair in range(pairs):
        lane = pair // (groups // 2)
        first_group = 2 * (pair % (groups // 2))
        members = [banks[lanes * group + lane] for group in (first_group, first_group + 1)]
        pair_macros, right = mirrored_pair(members[0], members[1], left, macro_y, float(settings["ROB_PAIR_GAP"]),
                                           facing=False)
        placed += pair_macros
        left = right + rob_channel
    rob_right = left - rob_channel
    die_height = snap_up(macro_y + bank_height + float(settings["OUTPUT_STRIP"]) - 2 * margin, ROW_HEIGHT) + 2 * margin

    # Credit and head-pointer macros west of the ROB, in pairs whose pins face a shared channel
    left = snap_up(float(settings["WEST_MACRO_X"]), BLOCK_GRID)
    for master in settings["WEST_MACRO_MASTERS"].split():
        entries = by_master.pop(master, [])
        if len(entries) % 2:
            sys.exit(f"floorplan: an odd number of {master} macros")
        for first, second in zip(entries[0::2], entries[1::2]):
            pair_macros, right = mirrored_pair(first, second, left, macro_y,
                                               snap_up(float(settings["WEST_PAIR_CHANNEL"]), SITE_WIDTH), facing=True)
            placed += pair_macros
            left = snap_up(right + float(settings["WEST_PAIR_GAP"]), BLOCK_GRID)
    west_right = left - float(settings["WEST_PAIR_GAP"])
    if west_right > rob_left - float(settings["DISPATCH_ROOM"]):
        sys.exit(f"floorplan: the credit and head-pointer macros reach {west_right:.1f} um, too near the ROB")
    if by_master:
        sys.exit(f"floorplan: macros without a place in this plan: {' '.join(sorted(by_master))}")

    # Spine bands of every partition, from the partition's own plan
    bands = [[block_y + low, block_y + high] for low, high in partition["m6_free_bands"]]
    return {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [margin, margin, round(die_width - margin, 4), round(die_height - margin, 4)],
        "macros": partitions + placed,
        "macro_halo_um": float(settings["MACRO_HALO"]),
        "partitions": [entry["name"] for entry in partitions],
        "partition_channel_um": round(pitch - block_width, 4),
        "m6_free_bands": bands,
        "rob": [round(rob_left, 4), round(macro_y, 4), round(rob_right, 4), round(macro_y + bank_height, 4)],
        "link_strip": [round(block_y + block_height, 4), round(macro_y, 4)],
    }


def owner_unit(name, units):
    """The deepest unit that holds an instance, found by cutting the name back one scope or index at a time."""
    scope = name.split("$", 1)[0]
    while scope not in units:
        shorter = re.sub(r"(\.[^.\[\]]*|\[\d+\])$", "", scope)
        if shorter == scope:
            return None
        scope = shorter
    return scope


def chain_length(names, unit):
    """Number of stages of a chain unit, from the stage indexes that the netlist holds; a unit without an index is
    one stage."""
    if "{k}" not in unit and "{r}" not in unit:
        return int(any(name.startswith(unit) for name in names))
    count = 0
    while any(name.startswith(unit.format(k=count, r=count)) for name in names):
        count += 1
    return count


def share_strip(claims, low, high):
    """Disjoint stretches of the link strip. Each claim (name, x0, x1, rank) keeps the stretch where no claim of a
    lower rank lies, and claims of one rank split their overlap halfway between their centres."""
    cuts = {value for _, x0, x1, _ in claims for value in (x0, x1)}
    for _, x0, x1, rank in claims:
        for _, other0, other1, other_rank in claims:
            if rank == other_rank and x0 < other0 < x1:
                cuts.add((x0 + x1 + other0 + other1) / 4)
    cuts = sorted(cuts)
    stretches = {}
    for left, right in zip(cuts, cuts[1:]):
        centre = (left + right) / 2
        covering = [(rank, abs((x0 + x1) / 2 - centre), name) for name, x0, x1, rank in claims if x0 <= centre <= x1]
        if not covering:
            continue
        owner = min(covering)[2]
        boxes = stretches.setdefault(owner, [])
        if boxes and abs(boxes[-1][2] - left) < 1e-6:
            boxes[-1][2] = right
        else:
            boxes.append([left, low, right, high])
    return stretches


def placement_regions(settings, plan, names, bank_pins):
    """Regions that keep register stages where the data flow needs them: link slices beside their partitions, middle
    stages at even steps between a link's two ends, the ROB's input buffers and arbiter below the middle of the bank
    row, each bank's write registers in the channel its pins face, and the output registers under their lane's pins.
    Regions never overlap, because legalization gives each site to one region."""
    halo = plan["macro_halo_um"]
    core = plan["core"]
    low, high = plan["link_strip"][0] + halo, plan["link_strip"][1] - halo
    width = float(settings["STAGE_REGION_WIDTH"])
    partitions = [entry for entry in plan["macros"] if entry["name"] in plan["partitions"]]
    banks = sorted((entry for entry in plan["macros"] if entry["master"] == settings["ROB_MASTER"]),
                   key=lambda entry: entry["x"])
    west_macros = [entry for entry in plan["macros"] if entry["master"] in settings["WEST_MACRO_MASTERS"].split()]
    rob_left, rob_right, rob_top = plan["rob"][0], plan["rob"][2], plan["rob"][3]
    channel = snap_up(float(settings["ROB_CHANNEL"]), SITE_WIDTH)
    regions = []

    # Dispatcher and the configuration crossing between the west macros and the ROB, above the strip
    west_right = max(entry["x"] + entry["width"] for entry in west_macros) + halo
    dispatch = [west_right, plan["link_strip"][1] + halo, rob_left - channel, rob_top]
    regions.append({"name": "dispatch", "boxes": [dispatch], "units": settings["DISPATCH_UNITS"].split()})
    dispatch_x = (dispatch[0] + dispatch[2]) / 2

    # Strip claims: the ROB's input buffers and arbiter below the middle half of the bank row, so that every bank is
    # near, then each middle stage at even steps between its link's two ends, then each partition's own link slices
    pairs = len(banks) // 2
    middle = banks[2 * (pairs // 4)]["x"], banks[2 * (pairs - pairs // 4) - 1]["x"] + banks[0]["width"]
    rob_x = (rob_left + rob_right) / 2
    partition_x = [entry["x"] + entry["width"] / 2 for entry in partitions]
    claims, units = [], {}
    if settings.get("ROB_INPUT_UNITS"):
        claims.append(("rob_input", middle[0], middle[1], 0))
        units["rob_input"] = settings["ROB_INPUT_UNITS"].split()
    centres = {}
    chains = [("request", settings["REQUEST_CHAIN"].split(), lambda n: (dispatch_x, partition_x[n])),
              ("return", settings["RETURN_CHAIN"].split(), lambda n: (partition_x[n], rob_x))]
    for kind, patterns, ends in chains:
        for number in range(len(partitions)):
            channel_patterns = [pattern.replace("{n}", str(number)) for pattern in patterns]
            count = chain_length(names, channel_patterns[0])
            if any(chain_length(names, pattern) != count for pattern in channel_patterns[1:]):
                sys.exit(f"floorplan: the {kind} chain of channel {number} has unequal stage counts")
            first, last = ends(number)
            for stage in range(count):
                name = f"{kind}{number}_{stage}"
                centres[name] = first + (last - first) * (stage + 1) / (count + 1)
                claims.append((name, centres[name] - width / 2, centres[name] + width / 2, 1))
                units[name] = [pattern.format(k=stage, r=count - 1 - stage) for pattern in channel_patterns]
    for number, entry in enumerate(partitions):
        name = f"link{number}"
        claims.append((name, entry["x"], entry["x"] + entry["width"], 2))
        units[name] = [pattern.format(n=number) for pattern in settings["LINK_UNITS"].split()]
    stretches = share_strip(claims, low, high)

    # A stage with no stretch of its own, under the ROB's input buffers, joins them
    for name, _, _, _ in claims:
        if name not in stretches:
            owner = next(other for other, x0, x1, rank in sorted(claims, key=lambda claim: claim[3])
                         if other in stretches and x0 <= centres[name] <= x1)
            units[owner] += units.pop(name)
    for name, boxes in stretches.items():
        regions.append({"name": name, "boxes": boxes, "units": units[name]})

    # Write registers in the channel that each bank's pins face, at the height of its write pins. An upright bank
    # has its pins on its west edge, a mirrored one on its east edge.
    pin_low, pin_high = bank_pins
    by_channel = {}
    for entry in banks:
        west = entry["x"] - channel if entry["orientation"] in ("R0", "N") else entry["x"] + entry["width"]
        by_channel.setdefault(round(west), []).append((west, entry))
    for position, key in enumerate(sorted(by_channel) if settings.get("ROB_WRITE_UNITS") else []):
        west = min(edge for edge, _ in by_channel[key])
        members = [entry for _, entry in by_channel[key]]
        regions.append({"name": f"bank_write{position}",
                        "boxes": [[west + halo, members[0]["y"] + pin_low, west + channel - halo, members[0]["y"] + pin_high]],
                        "units": [pattern.format(b=index_of(entry["name"])) for entry in members
                                  for pattern in settings["ROB_WRITE_UNITS"].split()]})

    # Output registers under their lane's pins, above the banks
    lanes = int(settings["ROB_LANES"])
    lane_width = (rob_right - rob_left) / lanes
    for lane in range(lanes if settings.get("OUTPUT_UNITS") else 0):
        regions.append({"name": f"output{lane}",
                        "boxes": [[rob_left + lane * lane_width, rob_top + halo, rob_left + (lane + 1) * lane_width, core[3]]],
                        "units": [pattern.format(lane=lane) for pattern in settings["OUTPUT_UNITS"].split()]})

    # Reset synchronizer and root beside the reset pin, in the channel between the middle partitions
    south_x = (plan["die"][0] + plan["die"][2]) / 2
    gap_left = max(entry["x"] + entry["width"] for entry in partitions if entry["x"] + entry["width"] <= south_x)
    gap_right = min(entry["x"] for entry in partitions if entry["x"] >= south_x)
    regions.append({"name": "reset", "boxes": [[gap_left + halo, core[1], gap_right - halo, core[1] + float(settings["RESET_REGION_HEIGHT"])]],
                    "units": settings["RESET_UNITS"].split()})

    # Every unit must match cells, and only once
    seen = {}
    for region in regions:
        region["boxes"] = [[round(value, 4) for value in box] for box in region["boxes"]]
        for unit in region["units"]:
            if unit in seen:
                sys.exit(f"floorplan: {unit} in regions {seen[unit]} and {region['name']}")
            seen[unit] = region["name"]
    matched = {owner_unit(name, seen) for name in names}
    missing = sorted(set(seen) - matched)
    if missing:
        sys.exit(f"floorplan: region units without cells: {' '.join(missing[:10])}")
    return regions


def partition_obstructions(plan, settings):
    """The top's routing blockages over each partition: its own layers, and M6 outside the spine bands."""
    lines = ["", "# Partitions own M1 to M6; the top crosses them on M6 only in the spine bands"]
    pin_access = float(settings["PARTITION_PIN_ACCESS"])
    partitions = [entry for entry in plan["macros"] if entry["name"] in plan["partitions"]]
    for entry in partitions:
        x0, y0 = entry["x"], entry["y"]
        x1, y1 = x0 + entry["width"], y0 + entry["height"]
        for layer in settings["PARTITION_BLOCKED_LAYERS"].split():
            inset = pin_access if layer == settings["PIN_LAYER"] else 0.0
            lines.append(f"create_obstruction -layer {layer} -region {{{x0:.3f} {y0 + inset:.3f} {x1:.3f} {y1 - inset:.3f}}}")
        low = y0
        for band_low, band_high in sorted(plan["m6_free_bands"]):
            lines.append(f"create_obstruction -layer M6 -region {{{x0:.3f} {low:.3f} {x1:.3f} {band_low:.3f}}}")
            low = band_high
        lines.append(f"create_obstruction -layer M6 -region {{{x0:.3f} {low:.3f} {x1:.3f} {y1:.3f}}}")
    return lines


def region_commands(plan):
    """Regions and their groups; each cell joins the group of the deepest unit that holds it. The scan swap keeps a
    flop's group. Names in the database escape their brackets."""
    lines = ["", "# Placement regions", "set block [ord::get_db_block]", "set units [odb::dbBlock_getDefUnits $block]",
             "set owners [dict create]", "foreach {name boxes members} {"]
    for region in plan["regions"]:
        boxes = " ".join("{" + " ".join(f"{value:.3f}" for value in box) + "}" for box in region["boxes"])
        members = " ".join(f"{{{unit}}}" for unit in region["units"])
        lines.append(f"    {region['name']} {{{boxes}}} {{{members}}}")
    lines += [
        "} {",
        "    set region [odb::dbRegion_create $block $name]",
        "    foreach box $boxes {",
        "        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]",
        "    }",
        "    set group [odb::dbGroup_create $region $name]",
        "    foreach unit $members {",
        "        dict set owners $unit $group",
        "    }",
        "}",
        "",
        "# Put each cell in its unit's group",
        "foreach inst [$block getInsts] {",
        "    set scope [lindex [split [string map {\\\\ {}} [$inst getName]] $] 0]",
        "    while {![dict exists $owners $scope]} {",
        r"        if {![regsub {(\.[^.\[\]]*|\[[0-9]+\])$} $scope {} scope]} {",
        "            break",
        "        }",
        "    }",
        "    if {[dict exists $owners $scope]} {",
        "        [dict get $owners $scope] addInst $inst",
        "    }",
        "}",
        "foreach group [lsort -unique [dict values $owners]] {",
        "    puts \"floorplan: [llength [$group getInsts]] cells in region [$group getName]\"",
        "}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-plan", help="floorplan plan of the partition, for the top")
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

    if settings.get("LEVEL") == "top":
        if not options.partition_plan:
            sys.exit("floorplan: the top needs the partition's plan")
        partition = json.loads(Path(options.partition_plan).read_text())
        plan = top_plan(settings, macros, sizes, partition)
        bank_lef = next(path for path in options.lef if f"MACRO {settings['ROB_MASTER']}\n" in Path(path).read_text(errors="replace"))
        write_pins = [y for name, (_, _, y) in read_lef_pins(bank_lef, settings["ROB_MASTER"]).items()
                      if re.sub(r"\[\d+\]$", "", name) in settings["ROB_WRITE_PINS"].split()]
        plan["regions"] = placement_regions(settings, plan, [name for _, name in instances],
                                            (min(write_pins), max(write_pins)))
    else:
        plan = partition_plan(settings, cell_area, macros)
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    achieved = 100.0 * (cell_area + macro_area) / core_area
    plan.update({"cell_area_um2": round(cell_area, 3), "macro_area_um2": round(macro_area, 3),
                 "utilization_pct": round(achieved, 2)})
    die = plan["die"]
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {achieved:.1f}%")

    # Write the router's commands
    lines = [
        "# Outline and macros, written by flow/floorplan.py",
        f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die[2]:.3f} {die[3]:.3f}}} "
        f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
    ]
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}} "
                     f"-orientation {macro['orientation']} -exact")
    if "partitions" in plan:
        lines += partition_obstructions(plan, settings)
        lines += region_commands(plan)
    Path(options.tcl).write_text("\n".join(lines) + "\n")
    Path(options.plan).write_text(json.dumps(plan, indent=2) + "\n")


if __name__ == "__main__":
    main()
