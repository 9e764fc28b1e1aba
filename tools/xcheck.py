#!/usr/bin/env python3
# Reset X check runs in the simulator

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# Empty modules for the tap and filler cells
EMPTY_MODELS = "empty.v"
OTHER_FLAVOURS = ["L", "SL"]


def cell_models(stdcell, folder, netlist):
    """The RVT TT models, and for a netlist renamed copies that stand in for the other flavours."""
    models = [stdcell / name for name in CELL_MODELS]
    missing = [str(model) for model in models + [stdcell / EMPTY_MODELS] if not model.is_file()]
    if missing:
        raise FileNotFoundError(f"missing cell models {missing}")
    if not netlist:
        return models

    # Copy every model once a flavour, with the cell names' suffix changed
    folder.mkdir(parents=True, exist_ok=True)
    models.append(stdcell / EMPTY_MODELS)
    copies = []
    for model in models:
        text = model.read_text()
        for flavour in OTHER_FLAVOURS:
            copy = folder / f"{model.stem}_as_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(copy)
    return models + copies


def main():
    parser = argparse.ArgumentParser(description="run a level's reset X check in poppy")
    parser.add_argument("design", help="designs/NAME.json")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--bench", required=True, help="testbench source; its top has the file's name")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists in place of the RTL")
    parser.add_argument("--file", dest="files", action="append", default=[], help="another source ahead of the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plusarg", dest="plusargs", action="append", default=[],
                        help="+NAME=VALUE for the testbench, repeated")
    parser.add_argument("--check", default="xcheck", help="name of the check, whose upper case the verdict lines carry")
    args = parser.parse_args()
    name = args.check
    verdict = name.upper().replace("-", " ")
    options = [plusarg for plusarg in args.plusargs if not plusarg.startswith("+")]
    if options:
        print(f"{name}: FAIL, only plusargs pass to the bench, not {options}")
        return 1

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = pathlib.Path(args.bench)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # List the sources: the RTL, or the netlists with the macros' models
    if args.netlist:
        sources = args.netlist + [name for name in design["files"] if "rtl/macros/" in name]
    else:
        sources = list(design["files"])
    sources += args.files
    sources.append(str(bench))
    missing = [name for name in sources if not pathlib.Path(name).is_file()]
    if missing:
        print(f"{name}: FAIL, missing files {missing}")
        return 1
    (out / "files.f").write_text("\n".join(sources) + "\n")

    stdcell = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    try:
        models = cell_models(stdcell, out.parent / "cells", bool(args.netlist))
    except FileNotFoundError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    # Four states throughout: no option here may start registers at a value
    command = [args.simulator, "sim", "-f", str(out / "files.f"), "--top", bench.stem, "--timescale", "1ns/1ps"]
    for model in models:
        command += ["-v", str(model)]
    if args.netlist:
        command.append("-nospecify")
    command += args.plusargs
    (out / "command.txt").write_text(" ".join(command) + "\n")

    what = "netlist " + " ".join(args.netlist) if args.netlist else "RTL"
    print(f"{name}: {design['top']} {what} {' '.join(args.plusargs)}".rstrip(), flush=True)
    start = time.time()
    log = out / "run.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as stream:
            stream.write(f"\n{name}: time-out\n")
        code = -1
    except FileNotFoundError:
        print(f"{name}: FAIL, no simulator {args.simulator}")
        return 1
    seconds = time.time() - start

    # Pass only on a clean exit whose last line is the bench's pass
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    passed = code == 0 and last == f"{verdict} PASS" and not any(line.startswith(f"{verdict} FAIL") for line in lines)
    for line in lines:
        if line.startswith((f"{verdict} FAIL ", "  unknown: ", bench.stem + ":")):
            print(f"  {line.strip()}")
    if passed:
        print(f"{name}: pass ({seconds:.1f} s, log {log})")
        return 0
    reason = last if code == 0 else f"exit code {code}, last line: {last}"
    print(f"{name}: FAIL ({seconds:.1f} s, {reason}, log {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
