#!/usr/bin/env python3
# Hold report of the routed levels

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
from router_messages import BUFFERS_REMOVED as REMOVED  # noqa: E402
from router_messages import HOLD_INSERTED as INSERTED  # noqa: E402
from router_messages import NO_HOLD_VIOLATION as NO_VIOLATION  # noqa: E402
from router_messages import ROUND_UNDONE, SETUP_TABLE, TAKEN_BACK  # noqa: E402

MODES = ("func", "scan")
CORNERS = ("slow", "fast")
REPAIR_STAGES = ("6_cts", "7_scan_hold", "8_route")
NARROW_PS = 10.0
HOLD_NAME = re.compile(r"^hold\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NETLIST_HOLD = re.compile(r"^\s*\S+\s+hold\d+\s*\(", re.M)
STANDARD_CLASSES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def log(text):
    print(f"hold report: {text}", flush=True)


class InputError(Exception):
    pass


class Figures:
    """One router session's records for a level in one mode."""

    def __init__(self, path, mode):
        if not path.is_file():
            raise InputError(f"{path} is missing")
        self.core = None
        self.masters = {}
        self.holds = []
        self.worst = {}
        self.pairs = {}
        self.narrow = {}
        constraints = None
        ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "constraints":
                    constraints = fields[1]
                elif kind == "core":
                    self.core = float(fields[1])
                elif kind == "master":
                    self.masters[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
                elif kind == "hold":
                    self.holds.append((fields[1], fields[2]))
                elif kind == "worst":
                    self.worst[fields[1]] = float(fields[2])
                elif kind == "pair" and fields[4] == "none":
                    self.pairs[tuple(fields[1:4])] = None
                elif kind == "pair":
                    self.pairs[tuple(fields[1:4])] = (float(fields[4]), fields[5], fields[6])
                elif kind == "narrow":
                    self.narrow.setdefault(tuple(fields[1:4]), {})[fields[5]] = float(fields[4])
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
        for corner in CORNERS:
            if corner not in self.worst:
                raise InputError(f"{path} has no worst hold slack at the {corner} corner")
            if not any(pair[0] == corner and result for pair, result in self.pairs.items()):
                raise InputError(f"{path} has no timed hold path at the {corner} corner")


def repair_history(build):
    """Hold buffers that each stage inserted and removed, checked against the stage's netlist."""
    history = []
    count = 0
    for stage in REPAIR_STAGES:
        log_path = build / f"{stage}.log"
        netlist = build / f"{stage}.v"
        for path in (log_path, netlist):
            if not path.is_file():
                raise InputError(f"{path} is missing")
        text = log_path.read_text()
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
        after = len(NETLIST_HOLD.findall(netlist.read_text()))

        # Setup repair may take out buffers of either kind, so only a bound is known for what it removed
        removed = count + inserted - after
        if not 0 <= removed <= removable + undone:
            raise InputError(f"{netlist} holds {after} hold buffers, but {count} before the stage, {inserted} "
                             f"inserted, at most {removable} removed and at most {undone} taken back by its log "
                             f"do not give that")
        history.append((stage, inserted, removed, after))
        count = after
    return history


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


def hold_tables(figures_by_mode):
    tables = {}
    for mode, figures in figures_by_mode.items():
        rows = []
        untimed = []
        pairs = sorted({pair[1:] for pair in figures.pairs})
        for launch, capture in pairs:
            results = {corner: figures.pairs.get((corner, launch, capture)) for corner in CORNERS}
            if not any(results.values()):
                untimed.append((launch, capture))
                continue
            narrow = {corner: {endpoint for endpoint, slack in
                               figures.narrow.get((corner, launch, capture), {}).items() if slack < NARROW_PS}
                      for corner in CORNERS}
            rows.append({"launch": launch, "capture": capture, "results": results, "narrow": narrow})

        # Every hold path must fall in one of the pairs, or the table misses the worst
        totals = {}
        for corner in CORNERS:
            slacks = [row["results"][corner][0] for row in rows if row["results"][corner]]
            if abs(min(slacks) - figures.worst[corner]) > 0.01:
                raise InputError(f"{mode} mode, {corner} corner: worst hold slack {figures.worst[corner]:.3f} ps "
                                 f"lies on no clock pair (pairs give {min(slacks):.3f} ps)")
            endpoints = set().union(*(row["narrow"][corner] for row in rows))
            totals[corner] = (figures.worst[corner], len(endpoints))
        clocks = sorted({pair[1] for pair in figures.pairs})
        tables[mode] = {"rows": rows, "untimed": untimed, "totals": totals, "clocks": clocks}
    return tables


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


def level_section(name, hold_limit, slvt_limit, cells, history, tables):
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
    for mode, result in tables.items():
        lines += heading(f"Hold slack in mode {mode}", "~")
        rows = [[row["launch"], row["capture"], slack_text(row["results"]["slow"]), slack_text(row["results"]["fast"]),
                 len(row["narrow"]["slow"]), len(row["narrow"]["fast"]),
                 row["results"]["fast"][2] if row["results"]["fast"] else ""] for row in result["rows"]]
        totals = result["totals"]
        rows.append(["all", "all", f"{totals['slow'][0]:.1f}", f"{totals['fast'][0]:.1f}",
                     totals["slow"][1], totals["fast"][1], ""])
        lines += table(["launch", "capture", "slow (ps)", "fast (ps)", "< 10 ps slow", "< 10 ps fast",
                        "worst endpoint, fast"], rows)
        if result["untimed"]:
            lines += [f"No other pair of the clocks {', '.join(result['clocks'])} has a timed hold path.", ""]
    return lines


def csv_rows(name, hold_limit, slvt_limit, cells, history, tables):
    rows = []
    for key, value in cells.items():
        if key == "hold_masters":
            continue
        limit = {"hold_buffer_share_pct": f"<{hold_limit:g}", "slvt_cell_share_pct": f"<={slvt_limit:g}"}.get(key, "")
        rows.append([name, key, f"{value:.4f}" if isinstance(value, float) else value, limit])
    for stage, inserted, removed, _ in history:
        rows.append([name, f"hold_buffers_inserted/{stage}", inserted, ""])
        rows.append([name, f"hold_buffers_removed/{stage}", removed, ""])
    for mode, result in tables.items():
        for corner in CORNERS:
            worst, narrow = result["totals"][corner]
            rows.append([name, f"hold_slack_ps/{mode}/{corner}", f"{worst:.3f}", ""])
            rows.append([name, f"hold_endpoints_under_10ps/{mode}/{corner}", narrow, ""])
            for row in result["rows"]:
                if row["results"][corner]:
                    pair = f"{mode}/{corner}/{row['launch']}/{row['capture']}"
                    rows.append([name, f"hold_slack_ps/{pair}", f"{row['results'][corner][0]:.3f}", ""])
                    rows.append([name, f"hold_endpoints_under_10ps/{pair}", len(row["narrow"][corner]), ""])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "BUILD", "FIGURES", "HOLD_PCT"),
                        help="level name, its build folder, the prefix of its figure files, hold-buffer limit in %%")
    parser.add_argument("--slvt-pct", type=float, required=True, help="most SLVT cells, in %% of standard cells")
    parser.add_argument("--out", type=Path, required=True, help="prefix of the .rst and .csv reports")
    options = parser.parse_args()

    problems = []
    sections = []
    records = []
    for name, build, prefix, limit in options.level:
        hold_limit = float(limit)
        log(f"reading {name}")
        try:
            database = Path(build) / "8_route.odb"
            if not database.is_file():
                raise InputError(f"{database} is missing, so the level has no routed database")
            figures = {mode: Figures(Path(f"{prefix}.{mode}.txt"), mode) for mode in MODES}
            if figures["func"].masters != figures["scan"].masters:
                raise InputError("the func and scan sessions read different cells")
            history = repair_history(Path(build))
            cells = cell_figures(name, figures["func"], hold_limit, options.slvt_pct, problems)
            if cells["hold_buffers"] != history[-1][3]:
                raise InputError(f"the database holds {cells['hold_buffers']} hold buffers, "
                                 f"but the netlist of {history[-1][0]} holds {history[-1][3]}")
            tables = hold_tables(figures)
        except InputError as error:
            problems.append(f"{name}: {error}")
            sections += heading(name, "-") + [f"No figures: {error}.", ""]
            continue
        sections += level_section(name, hold_limit, options.slvt_pct, cells, history, tables)
        records += csv_rows(name, hold_limit, options.slvt_pct, cells, history, tables)

    lines = heading("Hold report", "=")
    lines += ["Each routed level of the dequeue batcher is timed here from its routing-stage database, with parasitics "
              "extracted from the routed wires and clocks propagated, in both modes at the slow and the fast corner. "
              "Slacks are in ps and include the hold uncertainty and the derates that the constraints set. The SRAM "
              "macros have a typical timing model only, and the top times each partition by its timing view, so "
              "slacks of paths through them are estimates.", "",
              "Hold buffers are the instances that hold repair inserted. Each is a buffer whose name is hold "
              "followed by a number, with no hierarchy. The clock tree, scan hold and routing stages are checked "
              "in turn: the hold buffers in a stage's netlist must equal those before it plus those that its log "
              "reports inserted, less at most the buffers that its log reports removed, because setup repair can "
              "take out a hold buffer of an earlier pass. Where the log says that a repair or a routed round was "
              "taken back, the hold buffers that it had added count as removable too, and where a routed round "
              "was undone, any of the stage's may be. The routed database must hold those of the routing "
              "stage's netlist. The share is their area over the "
              "standard-cell area, which leaves out fill, decap and tap cells, macros and partitions. Utilization "
              "counts standard cells, tap cells, macros and partitions over the core area. Standard-cell utilization "
              "counts standard and tap cells over the core area that macros and partitions leave.", ""]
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
