#!/usr/bin/env python3
# Hold report of the routed levels

import argparse
import csv
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
from router_messages import BUFFERS_REMOVED as REMOVED  # noqa: E402
from router_messages import HOLD_INSERTED as INSERTED  # noqa: E402
from router_messages import NO_HOLD_VIOLATION as NO_VIOLATION  # noqa: E402
from router_messages import CONES_REBUILT, ROUND_UNDONE, SETUP_TABLE, TAKEN_BACK  # noqa: E402

MODES = ("func", "scan")
CORNERS = ("slow", "fast")
REPAIR_STAGES = ("6_cts", "7_scan_hold", "8_route")
NARROW_PS = 10.0
HOLD_NAME = re.compile(r"^hold\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NETLIST_HOLD = re.compile(r"^\s*\S+\s+(hold\d+)\s*\(", re.M)
STANDARD_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
STAGE_MODES = {"6_cts": "func", "7_scan_hold": "scan", "8_route": "func", "eco": "func"}
STAGE_ORDER = REPAIR_STAGES + ("eco",)
PARTITION_MASTER = "dqb_chan"
SCAN_CLOCK = "scan_clk"

# Where a hold path ends, in the order of the tables
PLACES = {
    "fifo": "return-FIFO macros",
    "port": "channel port registers",
    "shift_across": "shift between trees",
    "shift_within": "shift within a tree",
    "shift_port": "shift from a scan port",
    "scan_func": "scan inputs, shift off",
    "other": "elsewhere",
}


def log(text):
    print(f"hold report: {text}", flush=True)


class InputError(Exception):
    pass


class Figures:
    """One router session's records for a level in one mode."""

    def __init__(self, path, mode):
        if not path.is_file():
            raise InputError(f"{path} is missing")
        self.mode = mode
        self.core = None
        self.masters = {}
        self.holds = []
        self.worst = {}
        self.paths = {}
        self.untimed = set()
        self.blocks = {}
        self.trees = {}
        self.classes = {}
        self.buffers = {}
        constraints = None
        ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise IndexError
                if kind == "constraints":
                    constraints = fields[1]
                elif kind == "core":
                    self.core = float(fields[1])
                elif kind == "master":
                    self.masters[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
                elif kind == "hold":
                    self.holds.append((fields[1], fields[2]))
                elif kind == "block":
                    self.blocks[fields[1]] = fields[2]
                elif kind == "tree" and len(fields) == 4:
                    self.trees.setdefault(fields[1], [fields[3], set()])[1].add(fields[2])
                elif kind == "class" and fields[1] in ("fifo", "port", "shift") and len(fields) == 3:
                    self.classes.setdefault(fields[2], fields[1])
                elif kind == "worst":
                    self.worst[fields[1]] = float(fields[2])
                elif kind == "pair" and fields[4] == "none" and len(fields) == 5:
                    self.untimed.add(tuple(fields[1:4]))
                elif kind == "path" and len(fields) == 7:
                    self.paths.setdefault(tuple(fields[1:4]), []).append((float(fields[4]), fields[5], fields[6]))
                elif kind == "buffer" and len(fields) == 4 and fields[3] == "none":
                    self.buffers.setdefault(fields[1], {})[fields[2]] = None
                elif kind == "buffer" and len(fields) == 8:
                    self.buffers.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), *fields[4:8])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise IndexError
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line: {line}")
        if not ended:
            raise InputError(f"{path} ends before its end record; the router session did not finish")
        if constraints is None or not constraints.endswith(f".{mode}.sdc"):
            raise InputError(f"{path} was timed with {constraints}, not the {mode} constraints")
        if self.core is None or not self.masters:
            raise InputError(f"{path} has no core area or no cells")
        if not self.trees:
            raise InputError(f"{path} names no register's clock")
        kinds = set(self.classes.values())
        if "port" not in kinds or "shift" not in kinds:
            raise InputError(f"{path} names no channel port register or no scan input")
        for corner in CORNERS:
            if corner not in self.worst:
                raise InputError(f"{path} has no worst hold slack at the {corner} corner")
            if not any(key[0] == corner for key in self.paths):
                raise InputError(f"{path} has no timed hold path at the {corner} corner")
        for instance, _ in self.holds:
            if HOLD_NAME.match(instance) and set(self.buffers.get(instance, {})) != set(CORNERS):
                raise InputError(f"{path} has no path record at both corners for hold buffer {instance}")

    def instance(self, pin):
        """Instance of a pin, or None for a port."""
        return pin.rsplit("/", 1)[0] if "/" in pin else None

    def tree(self, pin):
        """Clock tree of a pin's register in functional mode, from the functional session's records."""
        instance = self.instance(pin)
        if instance is None:
            return "port"
        if instance not in self.trees:
            return "clock gate" if pin.endswith(("/ENA", "/SE")) else "not a register"
        master, clocks = self.trees[instance]
        if master == PARTITION_MASTER:
            return "partition"
        functional = sorted(clocks - {SCAN_CLOCK})
        return "+".join(functional) if functional else SCAN_CLOCK

    def view(self, pin):
        """The view that a path end rests on, if it is a macro's or a partition's."""
        master = self.blocks.get(self.instance(pin))
        if master is None:
            return None
        return "partition view" if master == PARTITION_MASTER else "SRAM view"


def repair_history(build, eco=None):
    """Hold buffers that each stage inserted and removed, checked against the stage's netlist."""
    history = []
    origin = {}
    names = set()
    count = 0
    for stage in REPAIR_STAGES:
        log_path = build / f"{stage}.log"
        netlist = build / f"{stage}.v"
        for path in (log_path, netlist):
            if not path.is_file():
                raise InputError(f"{path} is missing")
        text = log_path.read_text()

        # The routing stage ends with the scan port ECO, whose hold repair logs its buffers in a log of its own
        if stage == "8_route":
            eco_log = build / f"{stage}.eco.log"
            if not eco_log.is_file():
                raise InputError(f"{eco_log} is missing")
            text += eco_log.read_text()
        inserted = sum(int(value) for value in INSERTED.findall(text))
        if not inserted and not NO_VIOLATION.search(text):
            raise InputError(f"{log_path} shows no hold repair")
        removable = sum(int(value) for value in REMOVED.findall(text))

        # Hold buffers that a setup repair's own hold pass added are gone again where that repair was taken back
        undone = 0
        for part in SETUP_TABLE.split(text)[1:]:
            if TAKEN_BACK.search(part):
                undone += sum(int(value) for value in INSERTED.findall(part))

        # A routed round that the router undid takes its hold buffers with it; the log doesn't say which
        # insertions were in it, so any of the stage's may be gone
        if ROUND_UNDONE.search(text):
            undone = inserted

        # A repair that rebuilt cones of logic may have taken out any hold buffer inside them, of this stage or an
        # earlier one, and its log doesn't count them
        if CONES_REBUILT.search(text):
            undone = count + inserted
        found = set(NETLIST_HOLD.findall(netlist.read_text()))
        after = len(found)
        origin.update((name, stage) for name in found - names)
        names = found

        # Setup repair may take out buffers of either kind, so only a bound is known for what it removed
        removed = count + inserted - after
        if not 0 <= removed <= removable + undone:
            raise InputError(f"{netlist} holds {after} hold buffers, but {count} before the stage, {inserted} "
                             f"inserted, at most {removable} removed and at most {undone} taken back by its log "
                             f"do not give that")
        history.append((stage, inserted, removed, after))
        count = after

    # A functional ECO on the routed database adds its own gates and keeps every hold buffer as it was
    if eco is not None:
        log_path = eco / "8_route.log"
        netlist = eco / "8_route.v"
        for path in (log_path, netlist):
            if not path.is_file():
                raise InputError(f"{path} is missing")
        inserted = sum(int(value) for value in INSERTED.findall(log_path.read_text()))
        found = set(NETLIST_HOLD.findall(netlist.read_text()))
        if inserted or found != names:
            raise InputError(f"{netlist} holds {len(found - names)} hold buffers that the routing stage's netlist "
                             f"lacks and lacks {len(names - found)} of its own, and its log reports {inserted} "
                             f"inserted, where the ECO keeps them as they were")
        history.append(("eco", 0, 0, len(found)))
    return history, origin


def cell_figures(name, figures, hold_limit, slvt_limit, problems):
    standard = {}
    taps = macros = 0.0
    for master, (kind, count, area) in figures.masters.items():
        if kind == "CORE_SPACER" or master.startswith(("FILLER", "DECAP")):
            continue
        if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP") or master.startswith("TAPCELL"):
            taps += count * area
        elif kind.startswith("BLOCK"):
            macros += count * area
        elif kind in STANDARD_CLASSES:
            if not VT_SUFFIX.search(master):
                raise InputError(f"standard cell {master} has no known threshold flavour")
            standard[master] = (count, area)
        else:
            raise InputError(f"cell {master} has the class {kind}, which the report does not sort")

    # Hold buffers by name, each a buffer among the standard cells
    holds = [(instance, master) for instance, master in figures.holds if HOLD_NAME.match(instance)]
    for instance, master in holds:
        if master not in standard or not master.startswith(("BUF", "HB")):
            raise InputError(f"{instance} is a {master}, not a buffer among the standard cells")
    hold_masters = {}
    for _, master in holds:
        hold_masters[master] = hold_masters.get(master, 0) + 1

    cells = sum(count for count, _ in standard.values())
    area = sum(count * each for count, each in standard.values())
    hold_area = sum(standard[master][1] for _, master in holds)
    slvt = {master: value for master, value in standard.items() if master.endswith("_SL")}
    slvt_cells = sum(count for count, _ in slvt.values())
    slvt_area = sum(count * each for count, each in slvt.values())
    result = {
        "standard": standard,
        "holds": holds,
        "hold_buffers": len(holds),
        "hold_masters": hold_masters,
        "hold_buffer_area_um2": hold_area,
        "std_cells": cells,
        "std_cell_area_um2": area,
        "hold_buffer_share_pct": 100.0 * hold_area / area,
        "slvt_cells": slvt_cells,
        "slvt_cell_share_pct": 100.0 * slvt_cells / cells,
        "slvt_area_share_pct": 100.0 * slvt_area / area,
        "core_area_um2": figures.core,
        "macro_area_um2": macros,
        "tap_area_um2": taps,
        "utilization_pct": 100.0 * (area + taps + macros) / figures.core,
        "std_cell_utilization_pct": 100.0 * (area + taps) / (figures.core - macros),
    }
    if result["hold_buffer_share_pct"] >= hold_limit:
        problems.append(f"{name}: hold buffers take {result['hold_buffer_share_pct']:.2f}% of standard-cell area, "
                        f"limit under {hold_limit:g}%")
    if result["slvt_cell_share_pct"] > slvt_limit:
        problems.append(f"{name}: SLVT cells are {result['slvt_cell_share_pct']:.2f}% of standard cells, "
                        f"limit {slvt_limit:g}%")
    return result


def place_of(figures, functional, start, end):
    """Where a hold path ends: a return-FIFO macro, a channel port register, a scan input, or elsewhere."""
    kind = figures.classes.get(end)
    if kind in ("fifo", "port"):
        return kind
    if kind != "shift":
        return "other"
    if figures.mode != "scan":
        return "scan_func"
    launch = functional.tree(start)
    if launch == "port":
        return "shift_port"
    return "shift_within" if launch == functional.tree(end) else "shift_across"


def pair_names(figures, functional, launch, capture, start, end):
    """Clock pair of a path. In scan mode every register is on scan_clk, so the pair is named by the trees that
    functional mode gives the launching and capturing registers."""
    if figures.mode != "scan":
        return launch, capture
    names = []
    for clock, pin, port in ((launch, start, "input port"), (capture, end, "output port")):
        tree = functional.tree(pin)
        if tree == "port":
            tree = port
        elif tree not in ("partition", "clock gate", "not a register"):
            tree += " tree"
        names.append(f"{clock} ({tree})")
    return tuple(names)


def views_of(figures, *pins):
    return {view for view in (figures.view(pin) for pin in pins) if view}


def hold_tables(figures_by_mode):
    functional = figures_by_mode["func"]
    tables = {}
    for mode, figures in figures_by_mode.items():
        rows = []
        places = {}
        pairs = sorted({key[1:] for key in figures.paths} | {key[1:] for key in figures.untimed})
        untimed = [pair for pair in pairs if not any((corner, *pair) in figures.paths for corner in CORNERS)]
        for launch, capture in pairs:
            if (launch, capture) in untimed:
                continue
            results = {}
            narrow = {}
            views = set()
            for corner in CORNERS:
                ends = figures.paths.get((corner, launch, capture), [])
                results[corner] = min(ends) if ends else None
                narrow[corner] = {end for slack, _, end in ends if slack < NARROW_PS}
                if ends:
                    views |= views_of(figures, *results[corner][1:])

                # Split the pair's endpoints by where they lie
                for slack, start, end in ends:
                    place = place_of(figures, functional, start, end)
                    names = pair_names(figures, functional, launch, capture, start, end)
                    entry = places.setdefault((place, *names), {"results": {}, "narrow": {}, "views": set()})
                    best = entry["results"].get(corner)
                    if best is None or slack < best[0]:
                        entry["results"][corner] = (slack, start, end)
                    if slack < NARROW_PS:
                        entry["narrow"].setdefault(corner, set()).add(end)
            rows.append({"launch": launch, "capture": capture, "results": results, "narrow": narrow, "views": views})

        # Views under each place's worst paths; the FIFO macros and the top's partition pins are views throughout
        for (place, _, _), entry in places.items():
            for result in entry["results"].values():
                entry["views"] |= views_of(figures, *result[1:])
            if place == "fifo":
                entry["views"].add("SRAM view")

        # Every hold path must fall in one of the pairs, or the table misses the worst
        totals = {}
        for corner in CORNERS:
            slacks = [row["results"][corner][0] for row in rows if row["results"][corner]]
            if abs(min(slacks) - figures.worst[corner]) > 0.01:
                raise InputError(f"{mode} mode, {corner} corner: worst hold slack {figures.worst[corner]:.3f} ps "
                                 f"lies on no clock pair (pairs give {min(slacks):.3f} ps)")
            worst = min(row["results"][corner] for row in rows if row["results"][corner])
            endpoints = set().union(*(row["narrow"][corner] for row in rows))
            totals[corner] = (figures.worst[corner], len(endpoints), views_of(figures, *worst[1:]))
        clocks = sorted({pair[0] for pair in pairs})
        tables[mode] = {"rows": rows, "untimed": untimed, "totals": totals, "clocks": clocks, "places": places,
                        "figures": figures}
    return tables


def buffer_causes(figures_by_mode, origin, cells):
    """Hold-buffer area by the stage that inserted each buffer, the clock pair of its worst path, and where
    that path ends. A buffer counts in the mode of its stage, or in the other mode if that one times no path
    through it; one whose path ends at a scan input counts in scan mode."""
    functional = figures_by_mode["func"]
    area = {master: each for master, (_, each) in cells["standard"].items()}
    groups = {}
    for instance, master in cells["holds"]:
        stage = origin.get(instance)
        if stage is None:
            raise InputError(f"hold buffer {instance} is in no stage's netlist")
        mode = STAGE_MODES[stage]
        key = (stage, "", "no timed path", "", "other")
        worst = {}
        for tried in MODES:
            results = [result for result in figures_by_mode[tried].buffers[instance].values() if result]
            if results:
                worst[tried] = min(results)
        views = set()
        if worst:
            tried = mode if mode in worst else next(iter(worst))
            place = place_of(figures_by_mode[tried], functional, *worst[tried][3:])

            # A scan input's hold check matters in shift only, so such a buffer is charged to its scan-mode path
            if place == "scan_func" and "scan" in worst:
                tried = "scan"
                place = place_of(figures_by_mode[tried], functional, *worst[tried][3:])
            slack, launch, capture, start, end = worst[tried]
            launch, capture = pair_names(figures_by_mode[tried], functional, launch, capture, start, end)
            key = (stage, tried, launch, capture, place)
            views = views_of(figures_by_mode[tried], start, end)
        entry = groups.setdefault(key, {"count": 0, "area": 0.0, "views": set()})
        entry["count"] += 1
        entry["area"] += area[master]
        entry["views"] |= views
    return groups


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def slack_text(result):
    return f"{result[0]:.1f}" if result else "none"


def estimate_text(views):
    return f"yes, {' and '.join(sorted(views))}" if views else "no"


def level_section(name, hold_limit, slvt_limit, cells, history, tables, causes):
    lines = heading(name, "-")
    masters = ", ".join(f"{count:,} {master}" for master, count in sorted(cells["hold_masters"].items()))
    lines += [f"The routed database holds {cells['hold_buffers']:,} hold buffers ({masters or 'none'}). The stages "
              "inserted and removed them as follows.", ""]
    stages = [[stage, f"{inserted:,}", f"{removed:,}", f"{after:,}"] for stage, inserted, removed, after in history]
    lines += table(["stage", "inserted", "removed", "after the stage"], stages)
    hold_verdict = "met" if cells["hold_buffer_share_pct"] < hold_limit else "missed"
    slvt_verdict = "met" if cells["slvt_cell_share_pct"] <= slvt_limit else "missed"
    lines += table(["figure", "value", "limit"], [
        ["standard cells", f"{cells['std_cells']:,} ({cells['std_cell_area_um2']:,.1f} um2)", ""],
        ["hold buffers", f"{cells['hold_buffers']:,} ({cells['hold_buffer_area_um2']:,.1f} um2)", ""],
        ["hold-buffer share of area", f"{cells['hold_buffer_share_pct']:.2f}%",
         f"under {hold_limit:g}%, {hold_verdict}"],
        ["SLVT share of cells", f"{cells['slvt_cells']:,} ({cells['slvt_cell_share_pct']:.2f}%)",
         f"at most {slvt_limit:g}%, {slvt_verdict}"],
        ["SLVT share of area", f"{cells['slvt_area_share_pct']:.2f}%", ""],
        ["core area", f"{cells['core_area_um2']:,.1f} um2", ""],
        ["macro and partition area", f"{cells['macro_area_um2']:,.1f} um2", ""],
        ["tap cell area", f"{cells['tap_area_um2']:,.1f} um2", ""],
        ["utilization", f"{cells['utilization_pct']:.1f}%", ""],
        ["standard-cell utilization", f"{cells['std_cell_utilization_pct']:.1f}%", ""],
    ])

    lines += heading("Hold buffers by clock pair and cause", "~")
    merged = {}
    for (stage, mode, launch, capture, place), entry in causes.items():
        total = merged.setdefault((mode, launch, capture, place), {"count": 0, "area": 0.0, "views": set()})
        total["count"] += entry["count"]
        total["area"] += entry["area"]
        total["views"] |= entry["views"]
    rows = [[mode or "none", launch, capture, PLACES[place], f"{entry['count']:,}", f"{entry['area']:.2f}",
             f"{100.0 * entry['area'] / cells['std_cell_area_um2']:.2f}%", estimate_text(entry["views"])]
            for (mode, launch, capture, place), entry in sorted(merged.items(), key=lambda item: -item[1]["area"])]
    lines += table(["mode", "launch", "capture", "path ends at", "buffers", "area (um2)", "share of cells",
                    "estimate"], rows)
    lines += ["The same buffers by the stage that inserted them:", ""]
    rows = []
    for key in sorted(causes, key=lambda key: (STAGE_ORDER.index(key[0]), -causes[key]["area"])):
        stage, mode, launch, capture, place = key
        entry = causes[key]
        rows.append([stage, mode or "none", launch, capture, PLACES[place], f"{entry['count']:,}",
                     f"{entry['area']:.2f}", f"{100.0 * entry['area'] / cells['std_cell_area_um2']:.2f}%",
                     estimate_text(entry["views"])])
    total = sum(entry["area"] for entry in causes.values())
    rows.append(["all", "", "", "", "", f"{sum(entry['count'] for entry in causes.values()):,}", f"{total:.2f}",
                 f"{100.0 * total / cells['std_cell_area_um2']:.2f}%", ""])
    lines += table(["stage", "mode", "launch", "capture", "path ends at", "buffers", "area (um2)",
                    "share of cells", "estimate"], rows)

    for mode, result in tables.items():
        lines += heading(f"Hold slack in mode {mode}", "~")
        rows = [[row["launch"], row["capture"], slack_text(row["results"]["slow"]), slack_text(row["results"]["fast"]),
                 len(row["narrow"]["slow"]), len(row["narrow"]["fast"]),
                 row["results"]["fast"][2] if row["results"]["fast"] else "", estimate_text(row["views"])]
                for row in result["rows"]]
        totals = result["totals"]
        rows.append(["all", "all", f"{totals['slow'][0]:.1f}", f"{totals['fast'][0]:.1f}",
                     totals["slow"][1], totals["fast"][1], "", estimate_text(totals["slow"][2] | totals["fast"][2])])
        lines += table(["launch", "capture", "slow (ps)", "fast (ps)", "< 10 ps slow", "< 10 ps fast",
                        "worst endpoint, fast", "estimate"], rows)
        if result["untimed"]:
            lines += [f"No other pair of the clocks {', '.join(result['clocks'])} has a timed hold path.", ""]

        places = result["places"]
        order = list(PLACES)
        rows = [[PLACES[place], launch, capture, slack_text(entry["results"].get("slow")),
                 slack_text(entry["results"].get("fast")), len(entry["narrow"].get("slow", ())),
                 len(entry["narrow"].get("fast", ())), estimate_text(entry["views"])]
                for (place, launch, capture), entry in sorted(places.items(),
                                                              key=lambda item: (order.index(item[0][0]), item[0][1:]))]
        lines += [f"The same paths in mode {mode}, by where they end:", ""]
        lines += table(["path ends at", "launch", "capture", "slow (ps)", "fast (ps)", "< 10 ps slow",
                        "< 10 ps fast", "estimate"], rows)
        lines += absent_places(result["figures"], places)
    return lines


def absent_places(figures, places):
    """Say why a place where the clocks meet has no timed path."""
    lines = []
    kinds = set(figures.classes.values())
    if not any(key[0] == "fifo" for key in places):
        if "fifo" in kinds:
            lines.append("No timed hold path ends at the return-FIFO macros.")
        else:
            lines.append("This level holds no return-FIFO macro. The partitions' own are timed in the partition's "
                         "section, and their checks reach this level only through the partitions' views.")
    if not any(key[0] == "port" for key in places):
        on_views = all(figures.view(pin) for pin, kind in figures.classes.items() if kind == "port")
        lines.append("No timed hold path ends at the channel port registers." + (
            " Their checks here come from the partitions' views, which model functional mode only." if on_views
            else ""))
    if figures.mode == "scan" and not any(key[0] == "shift_across" for key in places):
        lines.append("No shift path changes clock tree: every scan chain holds the flops of one tree only, and "
                     "shift paths between trees would be listed above.")
    return [" ".join(lines), ""] if lines else []


def csv_rows(name, hold_limit, slvt_limit, cells, history, tables, causes):
    rows = []
    for key, value in cells.items():
        if key in ("hold_masters", "standard", "holds"):
            continue
        limit = {"hold_buffer_share_pct": f"<{hold_limit:g}", "slvt_cell_share_pct": f"<={slvt_limit:g}"}.get(key, "")
        rows.append([name, key, f"{value:.4f}" if isinstance(value, float) else value, limit])
    for stage, inserted, removed, _ in history:
        rows.append([name, f"hold_buffers_inserted/{stage}", inserted, ""])
        rows.append([name, f"hold_buffers_removed/{stage}", removed, ""])
    for mode, result in tables.items():
        for corner in CORNERS:
            worst, narrow, _ = result["totals"][corner]
            rows.append([name, f"hold_slack_ps/{mode}/{corner}", f"{worst:.3f}", ""])
            rows.append([name, f"hold_endpoints_under_10ps/{mode}/{corner}", narrow, ""])
            for row in result["rows"]:
                if row["results"][corner]:
                    pair = f"{mode}/{corner}/{row['launch']}/{row['capture']}"
                    rows.append([name, f"hold_slack_ps/{pair}", f"{row['results'][corner][0]:.3f}", ""])
                    rows.append([name, f"hold_endpoints_under_10ps/{pair}", len(row["narrow"][corner]), ""])
            for (place, launch, capture), entry in sorted(result["places"].items()):
                if corner in entry["results"]:
                    rows.append([name, f"hold_slack_ps/{mode}/{corner}/{place}/{launch}/{capture}",
                                 f"{entry['results'][corner][0]:.3f}", ""])
    for (stage, mode, launch, capture, place), entry in sorted(causes.items()):
        rows.append([name, f"hold_buffer_area_um2/{stage}/{mode or 'none'}/{launch}/{capture}/{place}",
                     f"{entry['area']:.4f}", ""])
    return rows


def commit_text():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise InputError(f"git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def date_text(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "BUILD", "FIGURES", "HOLD_PCT"),
                        help="level name, its build folder, the prefix of its figure files, hold-buffer limit in %%")
    parser.add_argument("--eco", action="append", nargs=2, default=[], metavar=("NAME", "BUILD"),
                        help="a level's ECO folder, whose routed database is judged after the level's own stages")
    parser.add_argument("--slvt-pct", type=float, required=True, help="most SLVT cells, in %% of standard cells")
    parser.add_argument("--out", type=Path, required=True, help="prefix of the .rst and .csv reports")
    options = parser.parse_args()

    problems = []
    sections = []
    records = []
    try:
        commit = commit_text()
    except InputError as error:
        problems.append(str(error))
        commit = "unknown"
    sources = []
    ecos = {name: Path(build) for name, build in options.eco}
    for name, build, prefix, limit in options.level:
        hold_limit = float(limit)
        log(f"reading {name}")
        try:
            eco = ecos.get(name)
            database = (eco or Path(build)) / "8_route.odb"
            if not database.is_file():
                raise InputError(f"{database} is missing, so the level has no routed database")
            sources.append([name, f"``{database}``", date_text(database)])
            figures = {mode: Figures(Path(f"{prefix}.{mode}.txt"), mode) for mode in MODES}
            if figures["func"].masters != figures["scan"].masters:
                raise InputError("the func and scan sessions read different cells")
            history, origin = repair_history(Path(build), eco)
            cells = cell_figures(name, figures["func"], hold_limit, options.slvt_pct, problems)
            if cells["hold_buffers"] != history[-1][3]:
                raise InputError(f"the database holds {cells['hold_buffers']} hold buffers, "
                                 f"but the netlist of {history[-1][0]} holds {history[-1][3]}")
            tables = hold_tables(figures)
            causes = buffer_causes(figures, origin, cells)
        except InputError as error:
            problems.append(f"{name}: {error}")
            sections += heading(name, "-") + [f"No figures: {error}.", ""]
            continue
        sections += level_section(name, hold_limit, options.slvt_pct, cells, history, tables, causes)
        records += csv_rows(name, hold_limit, options.slvt_pct, cells, history, tables, causes)

    lines = heading("Hold report", "=")
    lines += [f"This report reads the layouts at commit ``{commit}``, from these routed databases:", ""]
    lines += table(["level", "database", "written"], sources)
    lines += ["Each routed level of the dequeue batcher is timed here from its routing-stage database, with parasitics "
              "extracted from the routed wires and clocks propagated, in both modes at the slow and the fast corner. "
              "Slacks are in ps and include the hold uncertainty and the derates that the constraints set. The SRAM "
              "macros have a typical timing model only, and the top times each partition by its timing view, so "
              "every figure whose worst path starts or ends at a macro or a partition is marked as an estimate, "
              "with the view that it rests on.", "",
              "The paths of each mode are split by where they end: at the partition's return-FIFO macros, at the "
              "channel port registers that the channel inputs reach (at the top, the partitions' channel input "
              "pins, whose checks come from the partition's view), at scan inputs, or elsewhere. In scan mode "
              "every register is on scan_clk, so a shift path is named by the clock trees that its launching "
              "and capturing registers have in functional mode, and so is every other path of that mode. A "
              "partition at the top counts as one tree, and a shift path that starts at a scan port is listed "
              "apart. In functional mode the scan flops keep their scan inputs' hold checks with shift off.", "",
              "Hold buffers are the instances that hold repair inserted. Each is a buffer whose name is hold "
              "followed by a number, with no hierarchy. The clock tree, scan hold and routing stages are checked "
              "in turn: the hold buffers in a stage's netlist must equal those before it plus those that its log "
              "reports inserted, less at most the buffers that its log reports removed, because setup repair can "
              "take out a hold buffer of an earlier pass. Where the log says that a repair or a routed round was "
              "taken back, the hold buffers that it had added count as removable too, and where a routed round "
              "was undone, any of the stage's may be. After a functional ECO on the routed database (stage eco), "
              "its netlist must hold exactly the routing stage's hold buffers, and the ECO's database is the one "
              "judged. The routed database must hold those of the last stage's netlist. The share is their area "
              "over the "
              "standard-cell area, which leaves out fill, decap and tap cells, macros and partitions. Utilization "
              "counts standard cells, tap cells, macros and partitions over the core area. Standard-cell utilization "
              "counts standard and tap cells over the core area that macros and partitions leave.", "",
              "Each hold buffer is charged to the stage whose netlist first holds it, and to the worst hold path "
              "through it at either corner in that stage's mode (scan for the scan hold stage, functional "
              "otherwise), or in the other mode if that one times no path through it. A buffer whose path ends at "
              "a scan input is charged to its scan-mode path, because that check matters in shift only. The path "
              "gives the clock pair and the place where it ends.", ""]
    lines += sections
    status = "FAIL" if problems else "PASS"
    lines += heading("Result", "-") + [f"- {problem}" for problem in problems] + ([""] if problems else [])
    lines += [f"HOLD REPORT {status}"]

    options.out.parent.mkdir(parents=True, exist_ok=True)
    report = "\n".join(lines) + "\n"
    options.out.with_suffix(".rst").write_text(report)
    with open(options.out.with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "figure", "value", "limit"])
        writer.writerows(records)
    print(report, end="")
    log(f"wrote {options.out.with_suffix('.rst')} and {options.out.with_suffix('.csv')}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
