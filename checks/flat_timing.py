#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import csv
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_sessions import Session, SessionError, instances_of, require_files, run_all  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
# Setup is judged at the slow corner and hold at the fast one; the other side is reported
JUDGED = {("slow", "setup"), ("fast", "hold")}
SHOWN_PAIRS = 5


def log(text):
    print(f"flat timing: {text}", flush=True)


def give_up(reason):
    log(f"FAIL: {reason}")
    print("FLAT TIMING FAIL")
    return 1


def path_row(fields):
    slack, launch, capture, start, end = fields
    return {"slack": float(slack), "launch": launch, "capture": capture, "start": start, "end": end}


def read_session(session, mode, corner):
    """Rows of one session's results, as dictionaries."""
    rows = []
    for fields in session.lines():
        kind = fields[0]
        try:
            if kind == "annotation":
                rows.append({"kind": kind, "unannotated": int(fields[1]), "loaded": int(fields[2]),
                             "examples": fields[3]})
            elif kind in ("worst", "pair"):
                rows.append({"kind": kind, "check": fields[1], **path_row(fields[2:7])})
            elif kind == "boundary":
                rows.append({"kind": kind, "check": fields[1], "instance": fields[2], "direction": fields[3],
                             **path_row(fields[4:9])})
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise SessionError(f"{session.name}: unparsed line: {' '.join(fields)}")
    for row in rows:
        row.update(mode=mode, corner=corner)
    return rows


def main():
    parser = argparse.ArgumentParser(description="time the top and its partitions flat, one session per mode and corner")
    parser.add_argument("--design", required=True, help="top module")
    parser.add_argument("--netlists", nargs="+", required=True, help="partition netlist first, then the top's")
    parser.add_argument("--partition", required=True, help="module of the hardened partition")
    parser.add_argument("--partitions", nargs="+", required=True, help="its instances in the top")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--crossing-modes", nargs="*", default=[],
                        help="modes in which the partition's own constraints bound its bclk-cclk crossings")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--min-setup-slack", type=float, default=0.0, help="ps")
    parser.add_argument("--min-hold-slack", type=float, default=0.0, help="ps")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="folder of the session logs and path reports")
    parser.add_argument("--report", required=True, help="folder of the summary")
    args = parser.parse_args()
    started = time.time()
    limits = {"setup": args.min_setup_slack, "hold": args.min_hold_slack}

    # Check the inputs
    try:
        require_files(args.netlists + [args.top_spef, args.partition_spef] + [sdc for _, sdc in args.mode]
                      + args.slow_libs + args.fast_libs)
        found = instances_of(args.netlists[-1], args.partition)
        if found != sorted(args.partitions):
            raise SessionError(f"{args.netlists[-1]} instantiates {args.partition} as {found}, "
                               f"not as {sorted(args.partitions)}")
    except SessionError as error:
        return give_up(error)
    log(f"{args.design} with {len(args.partitions)} x {args.partition}, modes "
        f"{', '.join(name for name, _ in args.mode)}")

    # Run one session per mode and corner
    parasitics = [".", args.top_spef]
    for instance in args.partitions:
        parasitics += [instance, args.partition_spef]
    sessions = []
    for mode, sdc in args.mode:
        for corner, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
            env = {"TIMING_LIBS": " ".join(libs), "TIMING_NETLISTS": " ".join(args.netlists),
                   "TIMING_DESIGN": args.design, "TIMING_PARASITICS": " ".join(parasitics), "TIMING_SDC": sdc,
                   "TIMING_PARTITIONS": " ".join(args.partitions),
                   "TIMING_PATHS": str(Path(args.out) / f"{mode}_{corner}.boundary.rpt")}
            if mode in args.crossing_modes:
                env["TIMING_CROSSINGS"] = " ".join(args.partitions)
            sessions.append((mode, corner, Session(f"{mode}_{corner}", SCRIPT, env)))
    failed = run_all([session for _, _, session in sessions], args.timer, args.jobs, args.out, args.timeout, log)
    if failed:
        return give_up(f"sessions {', '.join(failed)} did not finish")

    # Read the results
    rows = []
    try:
        for mode, corner, session in sessions:
            rows += read_session(session, mode, corner)
    except SessionError as error:
        return give_up(error)

    # Judge the worst slacks and the parasitics
    failures = []
    for row in rows:
        if row["kind"] == "annotation" and row["loaded"]:
            failures.append(f"{row['mode']} {row['corner']}: {row['loaded']} loaded nets without parasitics "
                            f"(for example {row['examples']})")
        if row["kind"] in ("worst", "pair", "boundary"):
            judged = (row["corner"], row["check"]) in JUDGED
            row["limit"] = limits[row["check"]] if judged else ""
            row["status"] = ("pass" if row["slack"] >= limits[row["check"]] else "FAIL") if judged else "info"
            if row["kind"] == "worst" and row["status"] == "FAIL":
                failures.append(f"{row['mode']} {row['corner']}: worst {row['check']} slack {row['slack']:.1f} ps "
                                f"below {limits[row['check']]:.1f} ps ({row['start']} to {row['end']})")
    for mode, _ in args.mode:
        for corner, check in sorted(JUDGED):
            if not any(row["kind"] == "worst" and (row["mode"], row["corner"], row["check"]) == (mode, corner, check)
                       for row in rows):
                failures.append(f"{mode} {corner}: no worst {check} slack reported")

    # Write the summary and the table
    report = Path(args.report)
    report.mkdir(parents=True, exist_ok=True)
    fields = ["mode", "corner", "check", "kind", "instance", "direction", "launch", "capture", "slack_ps",
              "limit_ps", "status", "startpoint", "endpoint"]
    with open(report / "flat_timing.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(fields)
        for row in rows:
            if row["kind"] == "annotation":
                continue
            writer.writerow([row["mode"], row["corner"], row["check"], row["kind"], row.get("instance", ""),
                             row.get("direction", ""), row["launch"], row["capture"], f"{row['slack']:.1f}",
                             row["limit"], row["status"], row["start"], row["end"]])
    lines = [f"Flat timing of {args.design} with {len(args.partitions)} x {args.partition} "
             f"(netlists {', '.join(args.netlists)}; parasitics {args.top_spef}, {args.partition_spef})", ""]
    for mode, corner, session in sessions:
        own = [row for row in rows if (row["mode"], row["corner"]) == (mode, corner)]
        annotation = next(row for row in own if row["kind"] == "annotation")
        lines.append(f"{mode}, {corner} corner ({session.seconds:.0f} s; {annotation['unannotated']} drivers without "
                     f"parasitics, {annotation['loaded']} of them loaded)")
        for row in own:
            if row["kind"] == "worst":
                lines.append(f"  worst {row['check']:5} {row['slack']:9.1f} ps  {row['status']:4}  "
                             f"{row['launch']} to {row['capture']}: {row['start']} -> {row['end']}")
        for check in ("setup", "hold"):
            if (corner, check) not in JUDGED:
                continue
            pairs = sorted((row for row in own if row["kind"] == "pair" and row["check"] == check),
                           key=lambda row: row["slack"])
            lines.append(f"  {check} by clock pair ({len(pairs)} pairs, worst {SHOWN_PAIRS} here, all in the table):")
            for row in pairs[:SHOWN_PAIRS]:
                lines.append(f"    {row['launch']:>9} -> {row['capture']:9} {row['slack']:9.1f} ps  {row['status']}")
            crossing = sorted((row for row in own if row["kind"] == "boundary" and row["check"] == check),
                              key=lambda row: row["slack"])
            for direction, name in (("in", "into a partition"), ("out", "out of a partition")):
                worst = next((row for row in crossing if row["direction"] == direction), None)
                if worst:
                    lines.append(f"  worst {check} {name}: {worst['slack']:.1f} ps, {worst['launch']} to "
                                 f"{worst['capture']}: {worst['start']} -> {worst['end']}")
        lines.append("")
    lines.append(f"limits: setup slack >= {limits['setup']:.1f} ps at the slow corner, hold slack >= "
                 f"{limits['hold']:.1f} ps at the fast corner, in every mode")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"FLAT TIMING {'FAIL' if failures else 'PASS'} ({time.time() - started:.0f} s)")
    (report / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
