#!/usr/bin/env python3
# Top wires against a changed partition abstract

import argparse
import re
import sys
from collections import defaultdict

# Spacing plus half the widest signal wire of M1 to M7, um
CLEARANCE = 0.1


def blockages(path):
    """Blockage rectangles of a LEF macro, by layer, in um."""
    shapes = defaultdict(set)
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif inside and words[0] == "END":
                inside = False
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT":
                shapes[layer].add(tuple(float(value) for value in words[1:5]))
    return shapes


def top_wires(path, master, layers):
    """Placed partitions and the top's wire segments on the given layers, in um."""
    scale = 1000.0
    placements = []
    wires = defaultdict(list)
    section = None
    component = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                found = component.search(line)
                if found:
                    name, x, y, orientation = found.groups()
                    if orientation != "N":
                        sys.exit(f"abstract check: {name} is placed {orientation}; only N is handled")
                    placements.append((name, int(x) / scale, int(y) / scale))
            elif section in ("NETS", "SPECIALNETS"):
                found = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(?:(\d+)\s+)?(.*)", line)
                if not found or found.group(1) not in layers:
                    continue
                half = int(found.group(2)) / scale / 2 if found.group(2) else 0.0
                last = None
                for x_text, y_text in point.findall(found.group(3)):
                    x = last[0] if x_text == "*" else int(x_text) / scale
                    y = last[1] if y_text == "*" else int(y_text) / scale
                    if last is None:
                        wires[found.group(1)].append((x - half, y - half, x + half, y + half))
                    else:
                        wires[found.group(1)].append((min(x, last[0]) - half, min(y, last[1]) - half,
                                                      max(x, last[0]) + half, max(y, last[1]) + half))
                    last = (x, y)
    return placements, wires


def overlap(first, second, margin):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin and
            first[1] < second[3] + margin and second[1] < first[3] + margin)


def main():
    parser = argparse.ArgumentParser(description="fail where a top wire comes near a blockage that only the new abstract has")
    parser.add_argument("--old", required=True, help="abstract that the top was routed with")
    parser.add_argument("--new", required=True, help="abstract of the changed partition")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--master", default="dqb_chan")
    options = parser.parse_args()

    old = blockages(options.old)
    new = blockages(options.new)
    if not old or not new:
        sys.exit("abstract check: an abstract has no blockages")
    added = {layer: sorted(new[layer] - old.get(layer, set())) for layer in new}
    added = {layer: shapes for layer, shapes in added.items() if shapes}
    for layer, shapes in sorted(added.items()):
        print(f"abstract check: {len(shapes)} blockages on {layer} only in the new abstract")

    placements, wires = top_wires(options.def_file, options.master, set(added))
    if not placements:
        sys.exit(f"abstract check: no {options.master} placed in {options.def_file}")
    print(f"abstract check: {len(placements)} copies of {options.master}, "
          f"{sum(len(segments) for segments in wires.values())} top wire segments on those layers")

    conflicts = 0
    for name, x, y in placements:
        for layer, shapes in added.items():
            for shape in shapes:
                placed = (shape[0] + x, shape[1] + y, shape[2] + x, shape[3] + y)
                for wire in wires.get(layer, []):
                    if overlap(placed, wire, CLEARANCE):
                        conflicts += 1
                        print(f"abstract check: {name} {layer} blockage {shape} meets a top wire {wire}")
    if conflicts:
        print(f"ABSTRACT CHECK FAIL: {conflicts} top wires near new blockages")
        return 1
    print("ABSTRACT CHECK PASS: no top wire comes near a blockage that the new abstract adds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
