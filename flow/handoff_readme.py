#!/usr/bin/env python3
# Hand-off folder's README

import argparse
import csv
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = {
    "slow": "SS, 0.63 V, 100 C",
    "typical": "TT, 0.7 V, 25 C",
    "fast": "FF, 0.77 V, 0 C",
}
MODES = {"func": "functional mode", "scan": "scan shift and capture"}


def log(text):
    print(f"hand-off: {text}", flush=True)


def date_of(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def level_files(name, build, spare_list=None):
    """Each handed-over file of a level with its source and contents."""
    level = "partition" if name == "dqb_chan" else "top"
    files = [
        (f"{name}.gds", build / "9_final.gds",
         "Layout, with the kit's cell layouts merged in" +
         (" and the routed partition's layout for its eight instances" if level == "top" else "") +
         ". The kit's SRAM macros have no layout and stay empty cells."),
        (f"{name}.lef", build / "9_final.lef",
         "Abstract: outline, pins and routing blockages" +
         (", with the M6 spine bands left open for the top's wiring." if level == "partition" else ".")),
        (f"{name}.v", build / "9_final.v", "Routed netlist."),
    ]
    for corner, conditions in CORNERS.items():
        files.append((f"{name}.{corner}.lib", build / f"9_final.{corner}.lib",
                      f"Timing view as one cell at {conditions}, clocks propagated, from the functional-mode "
                      "constraints without input drivers."))
    for corner in CORNERS:
        files.append((f"{name}.{corner}.spef", build / "9_final.spef",
                      f"Parasitics of every net for the {corner} corner, a copy of the level's one extraction."))
    for mode, text in MODES.items():
        for corner in CORNERS:
            files.append((f"{name}.{mode}.{corner}.sdc", build / f"9_final.{mode}.{corner}.handoff.sdc",
                          f"Constraints, {text}, {corner} corner, written back from ``constraints/{name}.{mode}.sdc`` "
                          "on the routed level, so that they stand alone."))
    files.append((f"{name}.readback.txt", None,
                  "Worst setup and hold slack of each mode and corner under these constraints, read with the "
                  "netlist, SPEF and Liberty above, against the working constraints on the routed database."))
    if spare_list is not None:
        files.append((f"{name}.spares.csv", spare_list,
                      "Spare cells: instance, cluster, master, role, lower-left corner and centre in um, orientation "
                      "and clock domain of each."))
    return files


def read_spare_figures(name, path):
    """Figures of one level's spare report, by name."""
    if not path.is_file():
        sys.exit(f"hand-off: {path} is missing")
    with path.open(newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or set(rows[0]) != {"level", "figure", "value"}:
        sys.exit(f"hand-off: {path} is not a spare figures file")
    figures = {row["figure"]: row["value"] for row in rows if row["level"] == name}
    needed = ["spares", "clusters", "spare_area_um2", "standard_cell_area_um2", "spare_area_pct", "cells_measured",
              "port_buffers", "cluster_distance_um_port_buffers", "cells_in_keepouts", "cluster_distance_um_in_keepouts",
              "cells_without_domain", "cluster_distance_um", "cluster_distance_cell", "flop_distance_um",
              "flop_distance_cell"]
    for figure in list(figures):
        if figure.startswith("flop_distance_um."):
            clock = figure.split(".", 1)[1]
            needed += [f"cells.{clock}", f"flop_distance_cell.{clock}"]
    missing = [figure for figure in needed if figure not in figures]
    if missing:
        sys.exit(f"hand-off: {path} has no {', '.join(missing)} for {name}")
    return figures


def spare_section(name, folder, figures):
    """Short section on a level's spare cells, with its figures."""
    masters = [(figure.split(".", 1)[1], value) for figure, value in figures.items() if figure.startswith("master.")]
    domains = [(figure.split(".", 1)[1], value) for figure, value in figures.items() if figure.startswith("domain.")]
    clocks = [figure.split(".", 1)[1] for figure in figures if figure.startswith("flop_distance_um.")]
    rows = [
        ["Spare cells", f"{figures['spares']} in {figures['clusters']} clusters"],
        ["By master", ", ".join(f"{master} {count}" for master, count in masters)],
        ["By domain (logic and ties as none)", ", ".join(f"{domain} {count}" for domain, count in domains)],
        ["Area", f"{float(figures['spare_area_um2']):.1f} um2, {float(figures['spare_area_pct']):.2f}% of "
                 f"{float(figures['standard_cell_area_um2']):.0f} um2 of standard cells, spares included"],
        ["Largest distance to a cluster, cells of the level's domains",
         f"{figures['cluster_distance_um']} um (``{figures['cluster_distance_cell']}``)"],
        ["Largest distance to a cluster, port buffers",
         f"{figures['cluster_distance_um_port_buffers']} um, {figures['port_buffers']} cells"],
        ["Largest distance to a cluster, cells in the halo of a macro or partition",
         f"{figures['cluster_distance_um_in_keepouts']} um, {figures['cells_in_keepouts']} cells"],
        ["Largest distance to a spare flop of the cell's domain",
         f"{figures['flop_distance_um']} um (``{figures['flop_distance_cell']}``)"],
    ]
    for clock in clocks:
        rows.append([f"Largest distance to a spare flop, {clock} cells",
                     f"{figures[f'flop_distance_um.{clock}']} um (``{figures[f'flop_distance_cell.{clock}']}``), "
                     f"{figures[f'cells.{clock}']} cells"])
    rows.append(["Cells without a domain", f"{figures['cells_without_domain']} of {figures['cells_measured']}, "
                                           "measured to the nearest cluster only"])
    title = f"Spare cells of {name}"
    lines = [title, "~" * len(title), "",
             f"``{folder.name}/{name}.spares.csv`` lists every spare cell. Distances run from the centre of each "
             "placed standard cell that is not a spare to the centre of the nearest cluster's logic spares, and to "
             "the nearest spare flop of the cell's own clock domain.", ""]
    return lines + list_table(["figure", "value"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, required=True, metavar=("NAME", "BUILD", "FOLDER"),
                        help="level name, its build folder and its hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--hold-report", type=Path, required=True, help="hold report, copied into the hand-off")
    parser.add_argument("--spares", action="append", nargs=3, default=[], metavar=("NAME", "FIGURES", "LIST"),
                        help="level name, its spare figures and its spare list")
    options = parser.parse_args()
    spares = {name: (Path(figures), Path(listing)) for name, figures, listing in options.spares}
    unknown = sorted(set(spares) - {name for name, _, _ in options.level})
    if unknown:
        sys.exit(f"hand-off: spare figures for {', '.join(unknown)}, which are not among the levels")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0 or not commit.stdout.strip():
        sys.exit(f"hand-off: git describe failed: {commit.stderr.strip()}")
    commit = commit.stdout.strip()

    sections = []
    runs = []
    for name, build, folder in options.level:
        build = Path(build)
        folder = Path(folder)
        database = build / "8_route.odb"
        if not database.is_file():
            sys.exit(f"hand-off: {database} is missing")
        runs.append([name, str(database), date_of(database)])

        # Check each copy against its source
        rows = []
        spare_list = spares[name][1] if name in spares else None
        for file_name, source, contents in level_files(name, build, spare_list):
            copy = folder / file_name
            if source is None:
                if not copy.is_file() or "SDC READ-BACK PASS" not in copy.read_text():
                    sys.exit(f"hand-off: {copy} is missing or does not pass")
                rows.append([f"``{folder.name}/{file_name}``", contents, "``make handoff``"])
                continue
            if not copy.is_file() or not source.is_file():
                sys.exit(f"hand-off: {copy} or its source {source} is missing")
            if copy.stat().st_size != source.stat().st_size:
                sys.exit(f"hand-off: {copy} differs from {source}")
            rows.append([f"``{folder.name}/{file_name}``", contents, f"``{source}``, {date_of(source)}"])
        expected = {row[0] for row in rows}
        extra = sorted(path.name for path in folder.iterdir() if f"``{folder.name}/{path.name}``" not in expected)
        if extra:
            sys.exit(f"hand-off: {folder} holds files that no rule made: {', '.join(extra)}")
        spare_lines = []
        if name in spares:
            figures = read_spare_figures(name, spares[name][0])
            spare_lines = spare_section(name, folder, figures)
            log(f"{name}: {figures['spares']} spare cells in {figures['clusters']} clusters")
        sections.append((name, rows, spare_lines))
        log(f"{name}: {len(rows)} files in {folder}")

    if not options.hold_report.is_file():
        sys.exit(f"hand-off: {options.hold_report} is missing")
    hold_heading = options.hold_report.read_text().splitlines()[:1]
    if hold_heading != ["Hold report"]:
        sys.exit(f"hand-off: {options.hold_report} is not a hold report")

    lines = ["Hand-off views", "==============", ""]
    lines += [f"These are the views of the dequeue batcher's two levels, the channel partition ``dqb_chan`` and the "
              f"top ``dqb_top``, as ``make handoff`` built them at commit ``{commit}`` from the routing-stage "
              "databases below. The build runs a stage again whenever the content of its inputs changes, so "
              "the databases are those of the sources at that commit. The repository's README says whether that "
              "commit is signed off.", ""]
    lines += list_table(["level", "routed database", "written"], runs)
    for name, rows, spare_lines in sections:
        lines += [name, "-" * len(name), ""]
        lines += list_table(["file", "contents", "made from"], rows)
        lines += spare_lines
    lines += ["Both levels", "-----------", ""]
    lines += list_table(["file", "contents", "made from"],
                        [[f"``{options.hold_report.name}``",
                          "Hold report of both levels: hold-buffer area against each level's budget, worst hold "
                          "slack by clock pair in each mode at SS and FF, and the hold buffers by cause.",
                          f"``make hold-report``, {date_of(options.hold_report)}"]])
    lines += ["Notes", "-----", "",
              "The kit has one set of extraction rules, so the three SPEF files of a level are copies of one "
              "extraction. Corner differences come from the cell libraries alone.", "",
              "The kit's SRAM and register-file macros have a typical view only, which the constraints derate by "
              "10% at every corner. Every figure in the timing views that rests on a macro is therefore an "
              "estimate. The top's views read each partition by the partition's own view of the same corner, so "
              "their arcs through a partition are estimates as well. The partitions' views are written with "
              "``scan_en`` and ``scan_mode`` free, so they carry the shift arcs of both modes; the top's own "
              "views are written from its functional constraints.", "",
              "The working constraints in ``constraints/`` set each port delay against the mean clock arrival "
              "at the level's port registers, through a procedure of the sign-off command. The constraints here "
              "were written back from them on the routed level, with every delay set against the register clock "
              "pin whose arrival lies nearest that mean (``-reference_pin``), and need nothing else. That pin "
              "differs between corners, and with it the clock path that it shares with a port's register, so "
              "each corner has its own file. A pin chosen for the slow and the fast corner together gave the "
              "top's output hold at the fast corner 2.5 ps more slack than the working constraints. Times are in "
              "ps and loads in fF, the units of the kit's Liberty. Each ``readback.txt`` shows that the files give "
              "the working constraints' worst slacks.", ""]
    options.out.write_text("\n".join(lines))
    log(f"wrote {options.out}")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


if __name__ == "__main__":
    main()
