"""Flow settings and kit views shared by the layout scripts."""

import math
import re
from pathlib import Path


def read_settings(path):
    """Read NAME = value lines of a level's settings file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    """Width, height and class of every macro in the given LEF files."""
    sizes = {}
    for path in paths:
        name = None
        kind = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                kind = None
            elif name and words[0] == "CLASS":
                kind = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if name in sizes:
                    sizes[name] = (sizes[name][0], sizes[name][1], kind)
                name = None
    return sizes


def read_netlist_instances(path):
    """(master, instance) pairs of a flat structural Verilog netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def read_def_pins(path):
    """Name and direction of every pin of a DEF, and its die box in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if match and "+ USE SIGNAL" in entry or (match and "+ USE" not in entry):
            pins.append((match.group(1).replace("\\", ""), match.group(2)))
    return pins, die


def snap(value, grid, offset=0.0):
    """Nearest point of a grid with the given offset."""
    return round((value - offset) / grid) * grid + offset


def read_lef_pins(path, macro):
    """Layer and centre of the first shape of every signal pin of one macro in a LEF file."""
    pins = {}
    inside = False
    name = None
    layer = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "PIN":
            name = words[1]
            layer = None
        elif name and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif name and words[0] == "RECT" and name not in pins:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    return pins


def snap_up(value, grid):
    """Smallest multiple of a grid at or above the value."""
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    """Largest multiple of a grid at or below the value."""
    return math.floor(value / grid + 1e-9) * grid
