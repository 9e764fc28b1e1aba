#!/usr/bin/env python3
# Clock insertion and skew at each level and across the hierarchy

import argparse
import csv
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_sessions import Session, SessionError, instances_of, require_files, run_all  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "clock_report.tcl"
LEVELS = ("partition", "top", "flat")
CORNERS = ("slow", "fast")

SKEW_LINES = [
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("none", re.compile(r"^No launch/capture paths found\.$")),
    ("source", re.compile(r"^(-?[\d.]+) source latency (\S+) [\^v]$")),
    ("target", re.compile(r"^(-?[\d.]+) target latency (\S+) [\^v]$")),
    ("uncertainty", re.compile(r"^(-?[\d.]+) clock uncertainty$")),
    ("crpr", re.compile(r"^(-?[\d.]+) CRPR$")),
    ("rule", re.compile(r"^-+$")),
    ("skew", re.compile(r"^(-?[\d.]+) (setup|hold) skew$")),
]
# A message of the timer inside a report, such as a note on derates
MESSAGE = re.compile(r"^\[[A-Z]+ [A-Z]+-\d+\]")


def log(text):
    print(f"clock report: {text}", flush=True)


def give_up(reason):
    log(f"FAIL: {reason}")
    print("CLOCK REPORT FAIL")
    return 1


def pairs(words, option):
    """NAME=VALUE words as (name, value) pairs."""
    result = []
    for word in words:
        name, equals, value = word.partition("=")
        if not equals or not name or not value:
            raise SessionError(f"{option}: expected NAME=VALUE, not {word}")
        result.append((name, value))
    return result


def domains(words, option):
    """{mode: [clock, ...]} from MODE=CLOCK,CLOCK words."""
    result = {}
    for word in words:
        mode, equals, clocks = word.partition("=")
        if not equals or not mode or not clocks:
            raise SessionError(f"{option}: expected MODE=CLOCK,CLOCK, not {word}")
        result[mode] = clocks.split(",")
    return result


def parse_skew(lines, session):
    """{(clock, side): {'skew', 'source', 'target'}} from the timer's clock skew reports."""
    found = {}
    for clock, side, text in lines:
        text = text.strip()
        if not text or MESSAGE.match(text):
            continue
        for kind, pattern in SKEW_LINES:
            match = pattern.match(text)
            if match:
                break
        else:
            raise SessionError(f"{session}: unparsed clock skew line for {clock} {side}: {text}")
        entry = found.setdefault((clock, side), {"skew": None, "source": "", "target": "", "empty": False})
        if kind == "none":
            entry["empty"] = True
        elif kind in ("source", "target"):
            entry[kind] = match.group(2)
        elif kind == "skew":
            entry["skew"] = float(match.group(1))
    for (clock, side), entry in found.items():
        if entry["skew"] is None and not entry["empty"]:
            raise SessionError(f"{session}: no {side} skew figure for {clock}")
    return found


def read_session(session):
    sinks, sources, skew_lines, annotation = [], {}, [], None
    for fields in session.lines():
        kind = fields[0]
        try:
            if kind == "annotation":
                annotation = {"unannotated": int(fields[1]), "loaded": int(fields[2]), "examples": fields[3]}
            elif kind == "clock":
                _, clock, ports = fields
                sources[clock] = ports
            elif kind == "sink":
                _, sink_kind, pin, clocks, late, early = fields
                sinks.append({"kind": sink_kind, "pin": pin, "clocks": [clock for clock in clocks.split(",") if clock],
                              "late": None if late == "-" else float(late),
                              "early": None if early == "-" else float(early)})
            elif kind == "skew":
                _, clock, side, text = fields
                skew_lines.append((clock, side, text))
            else:
                raise ValueError(kind)
        except ValueError:
            raise SessionError(f"{session.name}: unparsed line: {' '.join(fields)}")
    if annotation is None:
        raise SessionError(f"{session.name}: no parasitics count")
    return sinks, sources, parse_skew(skew_lines, session.name), annotation


def register_name(pin):
    return pin.rsplit("/", 1)[0]


def spread(sinks):
    """Earliest and latest late arrival of some sinks, with the pins that set them."""
    low = min(sinks, key=lambda sink: sink["late"])
    high = max(sinks, key=lambda sink: sink["late"])
    return f"from {low['late']:.1f} ({low['pin']}) to {high['late']:.1f} ps ({high['pin']})"


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew per level, mode, corner and clock domain")
    parser.add_argument("--design", required=True, help="top module")
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--partitions", nargs="+", required=True, help="its instances in the top")
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--spefs", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--views", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="the partition's timing views, for the top alone")
    parser.add_argument("--partition-modes", nargs="+", required=True, metavar="MODE=SDC")
    parser.add_argument("--top-modes", nargs="+", required=True, metavar="MODE=SDC")
    parser.add_argument("--crossing-modes", nargs="*", default=[],
                        help="modes in which the partition's own constraints bound its bclk-cclk crossings")
    parser.add_argument("--partition-domains", nargs="+", required=True, metavar="MODE=CLOCK,CLOCK",
                        help="the partition's clock domains, each judged at its own pins")
    parser.add_argument("--top-domains", nargs="+", required=True, metavar="MODE=CLOCK,CLOCK")
    parser.add_argument("--hierarchy-domains", nargs="+", required=True, metavar="MODE=CLOCK",
                        help="the domain judged over the whole hierarchy in each mode")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--partition-skew", type=float, required=True, help="ps")
    parser.add_argument("--partition-insertion", type=float, required=True, help="ps")
    parser.add_argument("--hierarchy-skew", type=float, required=True, help="ps")
    parser.add_argument("--hierarchy-insertion", type=float, required=True, help="ps")
    parser.add_argument("--root", help="pin of the hierarchy's tree root, from which its insertion is judged")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="folder of the session logs")
    parser.add_argument("--report", required=True, help="folder of the summary")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    try:
        modes = {"partition": pairs(args.partition_modes, "--partition-modes"),
                 "top": pairs(args.top_modes, "--top-modes")}
        modes["flat"] = modes["top"]
        expected = {"partition": domains(args.partition_domains, "--partition-domains"),
                    "top": domains(args.top_domains, "--top-domains"),
                    "flat": domains(args.hierarchy_domains, "--hierarchy-domains")}
        for level in args.levels:
            missing = [mode for mode, _ in modes[level] if mode not in expected[level]]
            if missing:
                raise SessionError(f"no clock domains named for {level} mode {', '.join(missing)}")
        needed = list(args.slow_libs) + list(args.fast_libs) + [sdc for level in modes.values() for _, sdc in level]
        if "partition" in args.levels:
            needed += [args.netlists[0], args.spefs[0]]
        if "top" in args.levels:
            needed += [args.netlists[1], args.spefs[1]] + list(args.views)
        if "flat" in args.levels:
            needed += list(args.netlists) + list(args.spefs)
        require_files(needed)
        if {"top", "flat"} & set(args.levels):
            found = instances_of(args.netlists[1], args.partition)
            if found != sorted(args.partitions):
                raise SessionError(f"{args.netlists[1]} instantiates {args.partition} as {found}, "
                                   f"not as {sorted(args.partitions)}")
    except SessionError as error:
        return give_up(error)

    # One session per level, mode and corner
    sessions = []
    for level in args.levels:
        for mode, sdc in modes[level]:
            for corner in CORNERS:
                libs = list(args.slow_libs if corner == "slow" else args.fast_libs)
                if level == "partition":
                    design, netlists, parasitics = args.partition, [args.netlists[0]], [".", args.spefs[0]]
                elif level == "top":
                    design, netlists, parasitics = args.design, [args.netlists[1]], [".", args.spefs[1]]
                    libs.append(args.views[0] if corner == "slow" else args.views[1])
                else:
                    design, netlists, parasitics = args.design, list(args.netlists), [".", args.spefs[1]]
                    for instance in args.partitions:
                        parasitics += [instance, args.spefs[0]]
                env = {"TIMING_LIBS": " ".join(libs), "TIMING_NETLISTS": " ".join(netlists), "TIMING_DESIGN": design,
                       "TIMING_PARASITICS": " ".join(parasitics), "TIMING_SDC": sdc}
                if level == "flat":
                    env["CLOCK_ENTRIES"] = " ".join(args.partitions)
                    if args.root:
                        env["CLOCK_ROOT"] = args.root
                    if mode in args.crossing_modes:
                        env["TIMING_CROSSINGS"] = " ".join(args.partitions)
                sessions.append((level, mode, corner, Session(f"{level}_{mode}_{corner}", SCRIPT, env)))
    log(f"{len(sessions)} sessions: levels {', '.join(args.levels)}")
    failed = run_all([session for *_, session in sessions], args.timer, args.jobs, args.out, args.timeout, log)
    if failed:
        return give_up(f"sessions {', '.join(failed)} did not finish")

    # Each register's functional clock at each level and corner. In scan mode a partition's bclk and cclk trees both
    # carry scan_clk from pins that the top drives at different times, so each tree counts as a domain of its own.
    read = {}
    for level, mode, corner, session in sessions:
        try:
            read[session.name] = read_session(session)
        except SessionError as error:
            return give_up(error)
    trees = {}
    for level, mode, corner, session in sessions:
        if mode == "func" and level == "partition":
            trees[corner] = {sink["pin"]: sink["clocks"][0] for sink in read[session.name][0]
                             if sink["kind"] == "register" and len(sink["clocks"]) == 1}

    # Measure each clock domain
    rows, notes, failures = [], [], []
    for level, mode, corner, session in sessions:
        sinks, sources, skews, annotation = read[session.name]
        if level == "partition" and mode != "func":
            if corner not in trees:
                return give_up(f"partition {mode} {corner}: no functional session to tell the trees apart")
            for sink in sinks:
                if sink["kind"] == "register" and len(sink["clocks"]) == 1:
                    tree = trees[corner].get(sink["pin"])
                    if tree is None:
                        failures.append(f"partition {mode} {corner}: {sink['pin']} has no functional clock")
                    else:
                        sink["tree"] = tree
        where = f"{level} {mode} {corner}"
        if annotation["loaded"]:
            failures.append(f"{where}: {annotation['loaded']} loaded nets without parasitics "
                            f"(for example {annotation['examples']})")
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        unclocked = [sink for sink in registers if not sink["clocks"] or sink["late"] is None]
        if unclocked:
            failures.append(f"{where}: {len(unclocked)} registers see no clock (for example {unclocked[0]['pin']})")
        shared = [sink for sink in registers if len(sink["clocks"]) > 1]
        if shared:
            failures.append(f"{where}: {len(shared)} registers see more than one clock, so their arrival can't be "
                            f"given to one domain (for example {shared[0]['pin']}, {'+'.join(shared[0]['clocks'])})")
        found = sorted({sink["clocks"][0] for sink in registers if len(sink["clocks"]) == 1 and sink["late"] is not None})
        for clock in expected[level][mode]:
            if clock not in found:
                failures.append(f"{where}: no register on clock {clock}")
        judged = expected[level][mode]
        groups = {}
        for sink in registers:
            if len(sink["clocks"]) == 1 and sink["late"] is not None:
                name = sink["clocks"][0] + (f" ({sink['tree']} tree)" if "tree" in sink else "")
                groups.setdefault(name, []).append(sink)
        for domain in sorted(groups, key=lambda name: (name.split()[0] not in judged, name)):
            members = groups[domain]
            clock = domain.split()[0]
            earliest = min(members, key=lambda sink: sink["late"])
            latest = max(members, key=lambda sink: sink["late"])
            mean = sum(sink["late"] for sink in members) / len(members)
            row = {"level": level, "mode": mode, "corner": corner, "domain": domain, "source": sources.get(clock, ""),
                   "registers": len(members), "insertion_min": earliest["late"], "insertion_mean": mean,
                   "insertion_max": latest["late"], "skew": latest["late"] - earliest["late"],
                   "earliest": register_name(earliest["pin"]), "latest": register_name(latest["pin"])}
            for side in ("setup", "hold"):
                entry = skews.get((clock, side))
                row[f"path_skew_{side}"] = entry["skew"] if entry and entry["skew"] is not None else None
                row[f"path_pair_{side}"] = (f"{register_name(entry['source'])} to {register_name(entry['target'])}"
                                            if entry and entry["source"] else "")

            # Across the hierarchy, the insertion counts from the tree's root as well as from the clock's port
            row["insertion_from_root"] = None
            if level == "flat" and args.root:
                roots = [sink for sink in sinks if sink["kind"] == "root" and clock in sink["clocks"]
                         and sink["late"] is not None]
                if clock in judged and not roots:
                    failures.append(f"{where} {clock}: the clock does not reach the root {args.root}")
                elif roots:
                    row["insertion_from_root"] = latest["late"] - roots[0]["late"]

            # Judge the partition's domains at its own pins, and the named domain over the whole hierarchy from its
            # root where one is given
            row["skew_limit"] = row["insertion_limit"] = None
            if clock in judged and level == "partition":
                row["skew_limit"], row["insertion_limit"] = args.partition_skew, args.partition_insertion
            elif clock in judged and level == "flat":
                row["skew_limit"], row["insertion_limit"] = args.hierarchy_skew, args.hierarchy_insertion
            if row["skew_limit"] is None:
                row["status"] = "info"
            else:
                misses = []
                if row["skew"] > row["skew_limit"]:
                    misses.append(f"skew {row['skew']:.1f} ps over {row['skew_limit']:.0f} "
                                  f"({row['earliest']} to {row['latest']})")
                insertion = row["insertion_max"] if row["insertion_from_root"] is None else row["insertion_from_root"]
                if insertion > row["insertion_limit"]:
                    where_from = "from the port" if row["insertion_from_root"] is None else "from the root"
                    misses.append(f"insertion {insertion:.1f} ps {where_from} over {row['insertion_limit']:.0f} "
                                  f"({row['latest']})")
                row["status"] = "FAIL" if misses else "pass"
                failures += [f"{where} {domain}: {miss}" for miss in misses]
            rows.append(row)

            # Note the macro and partition clock pins and, across the hierarchy, where the top's own registers and
            # the partitions' registers stand
            if level == "flat" and clock not in judged:
                continue
            pins = [sink for sink in sinks if sink["kind"] in ("macro", "entry") and sink["clocks"] == [clock]
                    and sink["late"] is not None]
            partition_pins = [sink for sink in pins if register_name(sink["pin"]) in args.partitions]
            memories = [sink for sink in pins if sink not in partition_pins]
            for name, group in (("partition clock pins", partition_pins), ("macro clock pins", memories)):
                if group:
                    notes.append(f"{where} {clock}: {len(group)} {name} {spread(group)}")
            if level == "flat":
                top_own = [sink for sink in members if "/" not in register_name(sink["pin"])]
                leaves = [sink for sink in members if "/" in register_name(sink["pin"])]
                for name, group in (("registers of the top", top_own), ("registers in partitions", leaves)):
                    if group:
                        notes.append(f"{where} {clock}: {len(group)} {name} {spread(group)}")

    # Write the table and the summary
    report = Path(args.report)
    report.mkdir(parents=True, exist_ok=True)
    columns = ["level", "mode", "corner", "domain", "source", "registers", "insertion_min", "insertion_mean",
               "insertion_max", "insertion_from_root", "skew", "path_skew_setup", "path_skew_hold", "insertion_limit",
               "skew_limit", "status", "earliest", "latest", "path_pair_setup", "path_pair_hold"]
    with open(report / "clock_report.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow([column + ("_ps" if column.startswith(("insertion", "skew", "path_skew")) else "")
                         for column in columns])
        for row in rows:
            writer.writerow(["" if row[column] is None else f"{row[column]:.1f}" if isinstance(row[column], float)
                             else row[column] for column in columns])

    def figure(value):
        return "-" if value is None else f"{value:.1f}"

    lines = ["Clock insertion and skew (late arrivals with the constraints' derates, ps, from the clock's source "
             "ports; path skew as the timer's clock skew report gives it, with uncertainty and CRPR)", ""]
    lines.append(f"{'level':9} {'mode':4} {'corner':6} {'domain':22} {'source':14} {'regs':>6} {'ins min':>8} "
                 f"{'mean':>7} {'max':>7} {'root':>7} {'skew':>6} {'path setup':>10} {'hold':>7} {'limits':>8}  status")
    shown = [row for row in rows if row["level"] != "flat" or row["domain"] in expected["flat"][row["mode"]]]
    for row in shown:
        limits = (f"{row['skew_limit']:.0f}/{row['insertion_limit']:.0f}" if row["skew_limit"] is not None else "-")
        lines.append(f"{row['level']:9} {row['mode']:4} {row['corner']:6} {row['domain']:22} {row['source']:14} "
                     f"{row['registers']:6d} {row['insertion_min']:8.1f} {row['insertion_mean']:7.1f} "
                     f"{row['insertion_max']:7.1f} {figure(row['insertion_from_root']):>7} {row['skew']:6.1f} "
                     f"{figure(row['path_skew_setup']):>10} "
                     f"{figure(row['path_skew_hold']):>7} {limits:>8}  {row['status']}")
    if len(shown) < len(rows):
        lines.append("(the other domains across the hierarchy are in clock_report.csv)")
    lines += ["", "Registers that set the extremes (earliest, latest):"]
    for row in shown:
        lines.append(f"  {row['level']} {row['mode']} {row['corner']} {row['domain']}: {row['earliest']}, "
                     f"{row['latest']}")
    if notes:
        lines += ["", "Notes:"] + [f"  {note}" for note in notes]
    hierarchy = ", ".join(f"{'/'.join(clocks)} in {mode}" for mode, clocks in expected["flat"].items())
    lines += ["", f"limits: partition domains skew <= {args.partition_skew:.0f} ps and insertion <= "
                  f"{args.partition_insertion:.0f} ps from its own pins; over the whole hierarchy ({hierarchy}) "
                  f"skew <= {args.hierarchy_skew:.0f} ps and insertion <= {args.hierarchy_insertion:.0f} ps from the "
                  + (f"tree's root {args.root} (column root; max counts from the clock's port)" if args.root
                     else "top's clock port")]
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"CLOCK REPORT {'FAIL' if failures else 'PASS'} ({time.time() - started:.0f} s)")
    (report / "clock_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
