#!/usr/bin/env python3
"""Spare cells of a routed level"""

import argparse
import csv
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan_check import Def, base_name, cell_box, physical_only, read_lef_cells, spare_plan_cells  # noqa: E402
from settings import read_lef_sizes  # noqa: E402

REGISTERS = ("SDF", "DFF", "DHL", "DLL")
CLOCK_GATES = ("ICG",)
REPORTED = 5


# Clock and scan pins of registers and clock gates, which carry no functional data
TEST_PINS = ("CLK", "SI", "SE")

class SpareError(Exception):
    pass


def log(text):
    print(f"spare report: {text}", flush=True)


def cell_kind(master, sizes, classes):
    if sizes[master][2] == "BLOCK":
        return "block"
    if physical_only(master, classes.get(master, "")):
        return "physical"
    base = base_name(master)
    if base.startswith(REGISTERS):
        return "register"
    if base.startswith(CLOCK_GATES):
        return "gate"
    return "logic"


class Graph:
    """Drivers and loads of every net, by the pin directions of the LEFs and the DEF's ports."""

    def __init__(self, placed, directions):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(list)
        self.port_nets = set()
        for net, terms in placed.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_nets.add(net)
                    direction = placed.pin_directions.get(pin)
                    if direction is None:
                        raise SpareError(f"net {net} names port {pin}, which the DEF does not declare with a direction")
                    if direction in ("INPUT", "INOUT"):
                        self.drivers[net].append((inst, pin))
                    if direction in ("OUTPUT", "INOUT"):
                        self.loads[net].append((inst, pin))
                    continue
                entry = placed.components.get(inst)
                if entry is None:
                    raise SpareError(f"net {net} names instance {inst}, which is not among the components")
                direction = directions[entry[0]].get(pin)
                if direction is None:
                    raise SpareError(f"pin {pin} of {inst} is not a signal pin of {entry[0]} in the LEFs")
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((inst, pin))
                    self.outputs[inst].append(net)
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((inst, pin))
                    self.inputs[inst][pin] = net


class Domains:
    """Clock domain of every cell: registers by their clock, other cells by the registers around them."""

    def __init__(self, graph, kinds, clock_ports):
        self.graph = graph
        self.kinds = kinds
        self.clock_ports = clock_ports
        self.sources = {}
        self.walked = set()

    def behind(self, inst):
        """Nets that a clock walk continues on from a cell that drives the clock."""
        kind = self.kinds[inst]
        if kind == "gate":
            net = self.graph.inputs[inst].get("CLK")
            return [net] if net else []
        if kind == "logic":
            return list(self.graph.inputs[inst].values())
        return []

    def clock_of(self, start):
        """Clock ports that reach a net backwards through buffers, inverters, clock gates and muxes."""
        if start is None:
            return frozenset()
        stack = [(start, False)]
        pending = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.sources:
                continue
            if not expanded:
                pending.add(net)
                stack.append((net, True))
                for inst, _ in self.graph.drivers.get(net, []):
                    if inst == "PIN":
                        continue
                    for child in self.behind(inst):
                        if child not in self.sources and child not in pending:
                            stack.append((child, False))
                continue
            found = set()
            for inst, pin in self.graph.drivers.get(net, []):
                if inst == "PIN":
                    if pin in self.clock_ports:
                        found.add(pin)
                    continue
                if self.kinds[inst] in ("gate", "logic"):
                    self.walked.add(inst)

                # A net still open on the stack is a loop back through the clock network and adds nothing
                for child in self.behind(inst):
                    found |= self.sources.get(child, frozenset())
            self.sources[net] = frozenset(found)
            pending.discard(net)
        return self.sources[start]

    def spread(self, starts, backwards):
        """Domains of the combinational cells behind (or ahead of) a set of nets, one domain at a time."""
        reached = defaultdict(set)
        for domain, nets in starts.items():
            queue = list(nets)
            seen = set(queue)
            while queue:
                net = queue.pop()
                terms = self.graph.drivers.get(net, []) if backwards else self.graph.loads.get(net, [])
                for inst, _ in terms:
                    if inst == "PIN" or self.kinds[inst] != "logic" or domain in reached[inst]:
                        continue
                    reached[inst].add(domain)
                    following = self.graph.inputs[inst].values() if backwards else self.graph.outputs[inst]
                    for other in following:
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
        return reached

    def assign(self, sinks):
        """Domains of every cell, and how each was found."""
        for net in sinks:
            self.clock_of(net)
        clocked = {}
        for inst, kind in self.kinds.items():
            if kind in ("register", "gate"):
                clocked[inst] = self.clock_of(self.graph.inputs[inst].get("CLK"))

        # Capture domains behind register data inputs, launch domains ahead of register outputs. Scan inputs and
        # enables are left out, so that a scan port's buffers or a shift path's hold buffers take no domain from them.
        capture_starts = defaultdict(list)
        launch_starts = defaultdict(list)
        for inst, domains in clocked.items():
            for domain in domains:
                capture_starts[domain] += [net for pin, net in self.graph.inputs[inst].items() if pin not in TEST_PINS]
                if self.kinds[inst] == "register":
                    launch_starts[domain] += self.graph.outputs[inst]
        capture = self.spread(capture_starts, backwards=True)
        launch = self.spread(launch_starts, backwards=False)

        result = {}
        for inst, kind in self.kinds.items():
            if kind in ("register", "gate"):
                result[inst] = (clocked[inst], "clock")
                continue
            if kind != "logic":
                continue
            carried = frozenset()
            if inst in self.walked:
                carried = frozenset().union(*(self.sources.get(net, frozenset()) for net in self.behind(inst)))
            if carried:
                result[inst] = (carried, "clock network")
            elif capture.get(inst):
                result[inst] = (frozenset(capture[inst]), "capture")
            elif launch.get(inst):
                result[inst] = (frozenset(launch[inst]), "launch")
            else:
                result[inst] = (frozenset(), "none")
        return result


class Nearest:
    """Nearest of a set of points by Manhattan distance, through a grid of buckets."""

    def __init__(self, points, size):
        self.points = points
        self.size = size
        self.buckets = defaultdict(list)
        for index, (x, y, _) in enumerate(points):
            self.buckets[(math.floor(x / size), math.floor(y / size))].append(index)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.low = (min(columns), min(rows))
        self.high = (max(columns), max(rows))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for i in range(column - radius, column + radius + 1):
            yield i, row - radius
            yield i, row + radius
        for j in range(row - radius + 1, row + radius):
            yield column - radius, j
            yield column + radius, j

    def nearest(self, x, y):
        column = math.floor(x / self.size)
        row = math.floor(y / self.size)
        reach = max(abs(column - self.low[0]), abs(column - self.high[0]),
                    abs(row - self.low[1]), abs(row - self.high[1]))
        best = math.inf
        found = None
        for radius in range(reach + 1):
            # Stop when no point of this ring or beyond can be nearer: each lies radius - 1 buckets away on one axis
            if best <= (radius - 1) * self.size:
                break
            for key in self.ring(column, row, radius):
                for index in self.buckets.get(key, ()):
                    px, py, _ = self.points[index]
                    distance = abs(px - x) + abs(py - y)
                    if distance < best:
                        best = distance
                        found = index
        return best, found


def index_of(points, die):
    area = (die[2] - die[0]) * (die[3] - die[1])
    return Nearest(points, max(1.0, math.sqrt(area / len(points))))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def read_inputs(options):
    for path in [options.def_file, options.plan] + options.more_plans + options.lef:
        if not Path(path).is_file():
            raise SpareError(f"no file {path}")
    log(f"reading {len(options.lef)} LEF files")
    sizes = read_lef_sizes(options.lef)
    classes, directions = read_lef_cells(options.lef)
    log(f"reading {options.plan}")
    try:
        plan = json.loads(Path(options.plan).read_text())
        for path in options.more_plans:
            log(f"reading {path}")
            more = json.loads(Path(path).read_text())
            plan["clusters"] += more["clusters"]
        planned = spare_plan_cells(plan)
    except (ValueError, KeyError, TypeError) as error:
        raise SpareError(f"{', '.join([options.plan] + options.more_plans)} do not make a spare plan: {error}")
    names = [cluster["name"] for cluster in plan["clusters"]]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise SpareError(f"clusters planned twice: {', '.join(twice[:REPORTED])}")
    log(f"reading {options.def_file}")
    try:
        placed = Def(options.def_file, shapes=False)
    except (AttributeError, ValueError) as error:
        raise SpareError(f"{options.def_file} is not a readable DEF: {error}")
    counts = {"COMPONENTS": len(placed.components), "PINS": len(placed.pins) + placed.supply_pins,
              "NETS": len(placed.nets)}
    for section, count in counts.items():
        if placed.declared.get(section) != count:
            raise SpareError(f"{options.def_file}: {count} {section.lower()} read of {placed.declared.get(section)} "
                             "declared, so some lines were not understood")
    log(f"{len(placed.components)} components, {len(placed.nets)} nets, {len(placed.pins)} signal ports")
    unknown = sorted({entry[0] for entry in placed.components.values()
                      if entry[0] not in sizes or entry[0] not in directions})
    if unknown:
        raise SpareError(f"{len(unknown)} masters not in the LEFs: {', '.join(unknown[:REPORTED])}")
    return sizes, classes, directions, plan, planned, placed


def check_spares(placed, planned, plan, options):
    if not planned:
        raise SpareError(f"{options.plan} plans no spare cell")
    missing = [name for name in planned if name not in placed.components]
    if missing:
        raise SpareError(f"{len(missing)} planned spare cells missing from the DEF: {', '.join(missing[:REPORTED])}")
    wrong = [name for name, (_, cell) in planned.items() if base_name(placed.components[name][0]) != cell["master"]]
    if wrong:
        raise SpareError(f"{len(wrong)} spare cells of another master than planned: {', '.join(wrong[:REPORTED])}")
    unplaced = [name for name in planned if placed.components[name][1] is None]
    if unplaced:
        raise SpareError(f"{len(unplaced)} spare cells not placed: {', '.join(unplaced[:REPORTED])}")
    extra = [name for name in placed.components if name.startswith("spare_") and name not in planned]
    if extra:
        raise SpareError(f"{len(extra)} spare cells in the DEF that the plan does not hold: "
                         f"{', '.join(extra[:REPORTED])}")
    planned_domains = {cell["domain"] for _, cell in planned.values() if cell["role"] == "flop"}
    strange = sorted(planned_domains - set(options.clock_ports))
    if strange:
        raise SpareError(f"spare flops planned on {', '.join(strange)}, which is not among the clock ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--plan", required=True, help="spare plan of the placement stage")
    parser.add_argument("--more-plans", nargs="*", default=[],
                        help="plans of clusters that later stages added, such as the routing stage's for reach")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", help="figures as level,figure,value rows")
    parser.add_argument("--list", help="spare list of the hand-off")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--max-distance-um", type=float, help="limit on the distance from any cell to a cluster")
    parser.add_argument("--keepout-halo-um", type=float,
                        help="halo of macros and partitions; cells inside it, where no spare may stand, are measured "
                             "but not held to the limits")
    parser.add_argument("--max-flop-distance-um", type=float,
                        help="limit on the distance from any cell to a spare flop of its domain")
    options = parser.parse_args()
    started = time.time()
    try:
        return report(options, started)
    except SpareError as error:
        log(f"FAIL: {error}")
        return 1


def report(options, started):
    if options.scan_clock in options.clock_ports:
        raise SpareError(f"the scan clock {options.scan_clock} is among the clock ports")
    sizes, classes, directions, plan, planned, placed = read_inputs(options)
    absent = [port for port in options.clock_ports if port not in placed.pins]
    if absent:
        raise SpareError(f"clock ports not in the DEF: {', '.join(absent)}")
    check_spares(placed, planned, plan, options)
    kinds = {name: cell_kind(entry[0], sizes, classes) for name, entry in placed.components.items()}
    log(f"{len(planned)} spare cells of {len(plan['clusters'])} clusters found in the DEF")

    # Connections and domains
    graph = Graph(placed, directions)
    log(f"{sum(len(terms) for terms in graph.loads.values())} loads on {len(graph.loads)} nets")
    domains = Domains(graph, kinds, set(options.clock_ports))

    # Walk back from every register and clock gate, and from macro and partition pins whose names end in clk,
    # since their LEFs mark no pin as a clock
    sinks = [net for inst, kind in kinds.items() if kind in ("register", "gate")
             for pin, net in graph.inputs[inst].items() if pin == "CLK"]
    sinks += [net for inst, kind in kinds.items() if kind == "block" for pin, net in graph.inputs[inst].items()
              if pin.lower().endswith("clk")]
    assigned = domains.assign(sinks)
    log(f"{len(domains.walked)} cells on the clock network, domains of {len(assigned)} cells found")

    # Spare flops clocked as planned
    for name, (_, cell) in planned.items():
        if cell["role"] != "flop":
            continue
        clock = assigned.get(name, (frozenset(), ""))[0]
        if clock != {cell["domain"]}:
            found = ", ".join(sorted(clock)) or "no clock port"
            raise SpareError(f"spare flop {name} is planned on {cell['domain']} but its CLK is reached from {found}")

    # Cells measured: placed standard cells but for spares
    measured = {}
    for name, (domain_set, _) in assigned.items():
        if name in planned:
            continue
        entry = placed.components[name]
        if entry[1] is None:
            raise SpareError(f"cell {name} is not placed")
        measured[name] = (centre(cell_box(entry, sizes)), domain_set)
    if not measured:
        raise SpareError("no placed standard cell besides the spares")
    registers = Counter(domain for name, (domain_set, _) in assigned.items()
                        if name not in planned and kinds[name] == "register" for domain in domain_set)

    # Cluster positions from their logic spares, flop positions by domain
    points = []
    for cluster in plan["clusters"]:
        boxes = [cell_box(placed.components[cell["name"]], sizes)
                 for cell in cluster["cells"] if cell["role"] == "logic"]
        if not boxes:
            raise SpareError(f"cluster {cluster['name']} has no logic spare")
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        points.append((*centre(box), cluster["name"]))
    flops = defaultdict(list)
    for name, (_, cell) in planned.items():
        if cell["role"] == "flop":
            flops[cell["domain"]].append((*centre(cell_box(placed.components[name], sizes)), name))
    cells = Counter(domain for _, domain_set in measured.values() for domain in domain_set)
    lacking = [f"{domain} ({registers[domain]} registers, {cells[domain]} cells)" for domain in options.clock_ports
               if cells[domain] and not flops[domain]]
    if lacking:
        raise SpareError(f"domains with cells but no spare flop: {', '.join(lacking)}")

    # Keep-outs: macro and partition boxes grown by the halo
    keepouts = []
    if options.keepout_halo_um is not None:
        halo = options.keepout_halo_um
        for name, entry in placed.components.items():
            if kinds[name] == "block":
                box = cell_box(entry, sizes)
                keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))

    def in_keepout(x, y):
        return any(box[0] < x < box[2] and box[1] < y < box[3] for box in keepouts)

    # Port buffers: the buffers and inverters between a port and its first logic cell, which the flow adds at every
    # port after the spares (buffers of the ports, and hold and repair buffers on those nets)
    def repeater(inst):
        return inst != "PIN" and kinds.get(inst) == "logic" and placed.components[inst][0].startswith(("BUF", "INV", "HB"))

    port_buffers = set()
    pending = list(graph.port_nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for inst, _ in graph.drivers.get(net, []) + graph.loads.get(net, []):
            if not repeater(inst) or inst in port_buffers:
                continue
            port_buffers.add(inst)
            for other in list(graph.inputs[inst].values()) + graph.outputs[inst]:
                if other not in seen:
                    seen.add(other)
                    pending.append(other)

    def port_buffer(name):
        return name in port_buffers

    # Distances
    log(f"measuring {len(measured)} cells against {len(points)} clusters and "
        f"{sum(len(items) for items in flops.values())} spare flops")
    clusters = index_of(points, placed.die)
    by_domain = {domain: index_of(items, placed.die) for domain, items in flops.items()}
    cluster_worst = (-1.0, None)
    loose_worst = (-1.0, None)
    kept_out = 0
    kept_out_worst = (-1.0, None)
    buffers = 0
    buffers_worst = (-1.0, None)
    flop_worst = {}
    cells_by_domain = Counter()
    without = 0
    beyond = 0
    far_cells = []
    beyond_flop = 0
    for name, ((x, y), domain_set) in measured.items():
        # Bound only the cells of the level's own domains outside the keep-outs; the rest carry ports through, hold
        # constants or stand where no spare may
        distance, _ = clusters.nearest(x, y)
        if in_keepout(x, y):
            kept_out += 1
            if distance > kept_out_worst[0]:
                kept_out_worst = (distance, name)
            continue
        if port_buffer(name):
            buffers += 1
            if distance > buffers_worst[0]:
                buffers_worst = (distance, name)
            continue
        if not domain_set:
            without += 1
            if distance > loose_worst[0]:
                loose_worst = (distance, name)
            continue
        if distance > cluster_worst[0]:
            cluster_worst = (distance, name)
        if options.max_distance_um is not None and distance > options.max_distance_um:
            beyond += 1
            far_cells.append((distance, name, x, y, placed.components[name][0], "+".join(sorted(domain_set))))
        distance = min(by_domain[domain].nearest(x, y)[0] for domain in domain_set)
        if options.max_flop_distance_um is not None and distance > options.max_flop_distance_um:
            beyond_flop += 1
        for domain in domain_set:
            cells_by_domain[domain] += 1
            if distance > flop_worst.get(domain, (-1.0, None))[0]:
                flop_worst[domain] = (distance, name)
    overall = max(flop_worst.values(), default=(0.0, "none"))
    log(f"done in {time.time() - started:.1f} s")

    # Figures
    area = sum(sizes[placed.components[name][0]][0] * sizes[placed.components[name][0]][1] for name in planned)
    standard = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for name, entry in placed.components.items()
                   if kinds[name] in ("register", "gate", "logic"))
    masters = Counter(cell["master"] for _, cell in planned.values())
    spare_domains = Counter(cell["domain"] if cell["role"] == "flop" else "none" for _, cell in planned.values())
    figures = [("spares", len(planned)), ("clusters", len(plan["clusters"]))]
    figures += [(f"master.{master}", count) for master, count in sorted(masters.items())]

    # Unit of each cluster: the first name of the hierarchy, indices aside, that most named cells within 20 um carry
    buckets = defaultdict(list)
    for name, ((x, y), _) in measured.items():
        if "." in name:
            unit = re.sub(r"\[\d+\]$", "", name.split(".")[0])
            buckets[(math.floor(x / 20), math.floor(y / 20))].append((x, y, unit))
    units = Counter()
    for x, y, _ in points:
        near = Counter(unit for i in (-1, 0, 1) for j in (-1, 0, 1)
                       for cx, cy, unit in buckets.get((math.floor(x / 20) + i, math.floor(y / 20) + j), [])
                       if abs(cx - x) + abs(cy - y) <= 20)
        units[near.most_common(1)[0][0] if near else "unnamed"] += 1
    figures += [(f"unit.{unit}", count) for unit, count in sorted(units.items())]
    figures += [(f"domain.{domain}", spare_domains[domain]) for domain in sorted(options.clock_ports) + ["none"]]
    figures += [("spare_area_um2", f"{area:.3f}"), ("standard_cell_area_um2", f"{standard:.3f}"),
                ("spare_area_pct", f"{100 * area / standard:.3f}"),
                ("cells_measured", len(measured)), ("cells_without_domain", without),
                ("cluster_distance_um", f"{cluster_worst[0]:.2f}"), ("cluster_distance_cell", cluster_worst[1]),
                ("cluster_distance_um_without_domain", f"{max(loose_worst[0], 0.0):.2f}"),
                ("cluster_distance_cell_without_domain", loose_worst[1] or "none"),
                ("port_buffers", buffers),
                ("cluster_distance_um_port_buffers", f"{max(buffers_worst[0], 0.0):.2f}"),
                ("cluster_distance_cell_port_buffers", buffers_worst[1] or "none"),
                ("cells_in_keepouts", kept_out),
                ("cluster_distance_um_in_keepouts", f"{max(kept_out_worst[0], 0.0):.2f}"),
                ("cluster_distance_cell_in_keepouts", kept_out_worst[1] or "none"),
                ("flop_distance_um", f"{overall[0]:.2f}"), ("flop_distance_cell", overall[1])]
    for domain in sorted(options.clock_ports):
        worst = flop_worst.get(domain, (0.0, "none"))
        figures += [(f"cells.{domain}", cells_by_domain[domain]), (f"flop_distance_um.{domain}", f"{worst[0]:.2f}"),
                    (f"flop_distance_cell.{domain}", worst[1])]

    # Outputs
    if options.csv:
        with open(options.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["level", "figure", "value"])
            writer.writerows([options.level, figure, value] for figure, value in figures)
        log(f"wrote {options.csv}")
    if options.list:
        with open(options.list, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["instance", "cluster", "master", "role", "x_um", "y_um", "centre_x_um", "centre_y_um",
                             "orientation", "domain"])
            for name in sorted(planned):
                cluster, cell = planned[name]
                entry = placed.components[name]
                box = cell_box(entry, sizes)
                middle = centre(box)
                writer.writerow([name, cluster, entry[0], cell["role"], f"{box[0]:.3f}", f"{box[1]:.3f}",
                                 f"{middle[0]:.3f}", f"{middle[1]:.3f}", entry[3],
                                 cell["domain"] if cell["role"] == "flop" else "none"])
        log(f"wrote {options.list}")
    lines = [f"Spare cells of {options.level}", "",
             f"DEF {options.def_file}, plans {', '.join([options.plan] + options.more_plans)}",
             f"Clock ports {' '.join(options.clock_ports)}; the scan clock {options.scan_clock} and every other port "
             "are ignored.", "",
             f"Spares: {len(planned)} in {len(plan['clusters'])} clusters",
             "By master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
             "Clusters by the unit around them (unnamed: only repeaters and glue logic within 20 um): " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())),
             "By domain: " + ", ".join(f"{domain} {spare_domains[domain]}"
                                       for domain in sorted(options.clock_ports) + ["none"]),
             f"Area: {area:.1f} um2, {100 * area / standard:.2f}% of {standard:.1f} um2 of standard cells. The "
             "standard-cell area includes the spares and leaves out macros, partitions, taps, fillers and decaps.", "",
             f"Cells measured: {len(measured)} placed standard cells that are not spares, "
             + ", ".join(f"{domain} {cells_by_domain[domain]}" for domain in sorted(options.clock_ports))
             + f", {without} without a domain (measured to the nearest cluster only)",
             f"Largest distance to a cluster: {cluster_worst[0]:.2f} um, {cluster_worst[1]}",
             f"Largest distance to a cluster of a cell without a domain: {max(loose_worst[0], 0.0):.2f} um, "
             f"{loose_worst[1] or 'none'}",
             f"Port buffers, which the flow adds at every port after the spares: {buffers}, the furthest "
             f"{max(buffers_worst[0], 0.0):.2f} um from a cluster ({buffers_worst[1] or 'none'})",
             f"Cells inside the halo of a macro or partition, where no spare may stand: {kept_out}, the furthest "
             f"{max(kept_out_worst[0], 0.0):.2f} um from a cluster ({kept_out_worst[1] or 'none'})",
             f"Largest distance to a spare flop of the cell's own domain: {overall[0]:.2f} um, {overall[1]}"]
    for domain in sorted(options.clock_ports):
        worst = flop_worst.get(domain, (0.0, "none"))
        lines.append(f"  {domain}: {worst[0]:.2f} um, {worst[1]}")
    lines += ["",
              "Registers and clock gates take the clock port that reaches their CLK pin, and cells of the clock "
              "network the clock that they carry. Other cells take the domains of the registers whose inputs they "
              "reach through functional inputs (scan inputs and enables left out), or else of the registers that reach them. "
              "The limits apply to the cells with a domain outside the halos, port buffers left out.",
              "Distances are Manhattan, from a cell's centre to the centre of the box around a cluster's logic spares "
              "or to a spare flop's centre. A cell with several domains counts under each and is measured to the "
              "nearest spare flop of any of them."]
    failures = []
    limits = [("a cluster", options.max_distance_um, cluster_worst[0], beyond),
              ("a spare flop of their domain", options.max_flop_distance_um, overall[0], beyond_flop)]
    for text, limit, value, count in limits:
        if limit is None:
            continue
        lines.append(f"Limit on the distance to {text}: {limit} um, {count} cells beyond it")
        if value > limit:
            failures.append(f"{count} cells lie further than {limit} um from {text}, up to {value:.2f} um")
    for distance, name, x, y, master, domain in sorted(far_cells, reverse=True)[:REPORTED * 4]:
        lines.append(f"  {distance:.2f} um: {name} ({master}, {domain}) at {x:.2f} {y:.2f} um")
    if options.report:
        Path(options.report).write_text("\n".join(lines) + "\n")
        log(f"wrote {options.report}")
    for line in lines:
        if line:
            log(line)
    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        return 1
    log("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
