#!/usr/bin/env python3
# Read-back of the handed-over constraints

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_sessions import Session, SessionError, require_files, run_all  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "sdc_readback.tcl"
# A stand-alone file may not source or call anything that a plain timing tool lacks
FORBIDDEN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/", re.M)
CHECKS = ("setup", "hold")


def log(text):
    print(f"sdc read-back: {text}", flush=True)


def give_up(reason):
    log(f"FAIL: {reason}")
    print("SDC READ-BACK FAIL")
    return 1


def read_session(session):
    """Worst slack of each check, and the slack at each timed endpoint, in one session."""
    figures = {("endpoints", check): {} for check in CHECKS}
    for fields in session.lines():
        try:
            if fields[0] == "worst" and len(fields) == 5:
                figures[("slack", fields[1])] = (float(fields[2]), fields[3], fields[4])
            elif fields[0] == "endpoint" and len(fields) == 4 and fields[1] in CHECKS:
                figures[("endpoints", fields[1])][fields[2]] = float(fields[3])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise SessionError(f"{session.name}: unparsed line: {' '.join(fields)}")
    for check in CHECKS:
        if ("slack", check) not in figures or not figures[("endpoints", check)]:
            raise SessionError(f"{session.name}: no {check} figures")
    return figures


def compare_endpoints(working, handoff):
    """Endpoints timed by one side only, and the largest slack difference with its endpoint."""
    only = sorted(set(working) ^ set(handoff))
    largest = (0.0, "")
    for name in set(working) & set(handoff):
        difference = abs(working[name] - handoff[name])
        if difference > largest[0]:
            largest = (difference, name)
    return only, largest


def main():
    parser = argparse.ArgumentParser(description="time a level under its working and its handed-over constraints")
    parser.add_argument("--design", required=True)
    parser.add_argument("--db", required=True, help="routed database, read with the working constraints")
    parser.add_argument("--netlist", required=True, help="handed-over netlist, read with the handed-over ones")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "WORKING"),
                        help="a mode and its working constraints")
    parser.add_argument("--handoff-sdc", required=True,
                        help="handed-over constraints of each mode and corner, with {mode} and {corner} in the name")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"),
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="summary file")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs, and that each handed-over file stands alone
    corners = {corner: files.split() for corner, files in args.libs}
    handoff_sdc = {(mode, corner): args.handoff_sdc.format(mode=mode, corner=corner)
                   for mode, _ in args.mode for corner in corners}
    try:
        require_files([args.db, args.netlist, args.spef] + [working for _, working in args.mode]
                      + list(handoff_sdc.values()) + [lib for files in corners.values() for lib in files])
    except SessionError as error:
        return give_up(error)
    for handoff in handoff_sdc.values():
        found = FORBIDDEN.search(Path(handoff).read_text())
        if found:
            return give_up(f"{handoff} does not stand alone: '{found.group(0).strip()}'")
    log(f"{args.design}: modes {', '.join(mode for mode, _ in args.mode)}, corners {', '.join(corners)}")

    # Run each mode and corner under both sets of constraints
    sessions = []
    for mode, working in args.mode:
        for corner, libs in corners.items():
            handoff = handoff_sdc[(mode, corner)]
            common = {"TIMING_LIBS": " ".join(libs), "READBACK_SPEF": args.spef}
            sessions.append((mode, corner, "working", Session(
                f"{mode}_{corner}_working", SCRIPT, {**common, "READBACK_DB": args.db, "READBACK_SDC": working})))
            sessions.append((mode, corner, "handoff", Session(
                f"{mode}_{corner}_handoff", SCRIPT, {**common, "READBACK_NETLIST": args.netlist,
                                                     "READBACK_DESIGN": args.design, "READBACK_SDC": handoff})))
    failed = run_all([session for *_, session in sessions], args.timer, args.jobs, args.out, args.timeout, log)
    if failed:
        return give_up(f"sessions {', '.join(failed)} did not finish")
    figures = {}
    try:
        for mode, corner, kind, session in sessions:
            figures[(mode, corner, kind)] = read_session(session)
    except SessionError as error:
        return give_up(error)

    # Compare the worst slacks, and the slack at every endpoint
    failures = []
    lines = [f"Constraints of {args.design} read back from {args.netlist} and {args.spef}, against the working "
             f"constraints on {args.db} (tolerance {args.tolerance:.1f} ps at every endpoint)", "",
             f"handed over: {args.handoff_sdc}", "",
             f"{'mode':5} {'corner':7} {'check':5} {'working ps':>10} {'handed ps':>10} {'endpoints':>9} "
             f"{'largest difference ps':>21}  status"]
    for mode, _ in args.mode:
        for corner in corners:
            for check in CHECKS:
                working = figures[(mode, corner, "working")]
                handoff = figures[(mode, corner, "handoff")]
                slack_working = working[("slack", check)][0]
                slack_handoff = handoff[("slack", check)][0]
                only, (largest, where) = compare_endpoints(working[("endpoints", check)],
                                                           handoff[("endpoints", check)])
                agree = abs(slack_working - slack_handoff) <= args.tolerance and not only and largest <= args.tolerance
                if only:
                    failures.append(f"{mode} {corner} {check}: {len(only)} endpoints timed under one set of "
                                    f"constraints only, for example {only[0]}")
                if largest > args.tolerance:
                    failures.append(f"{mode} {corner} {check}: slack differs by {largest:.2f} ps at {where}")
                if abs(slack_working - slack_handoff) > args.tolerance:
                    failures.append(f"{mode} {corner} {check}: worst slack {slack_handoff:.2f} ps handed over, "
                                    f"{slack_working:.2f} ps working")
                lines.append(f"{mode:5} {corner:7} {check:5} {slack_working:10.2f} {slack_handoff:10.2f} "
                             f"{len(working[('endpoints', check)]):9d} {largest:21.2f}  {'pass' if agree else 'FAIL'}")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"SDC READ-BACK {'FAIL' if failures else 'PASS'} ({time.time() - started:.0f} s)")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
