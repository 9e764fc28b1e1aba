#!/usr/bin/env python3
# Testbench runs in the simulator

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]


def main():
    parser = argparse.ArgumentParser(description="run every bench entry of a design description in poppy")
    parser.add_argument("design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the file list: the design's sources, then the bench
    files = design["files"] + bench["files"]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        print(f"bench: missing files {missing}")
        return 1
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Find the kit's cell models that the wrappers instantiate
    stdcell = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [stdcell / name for name in CELL_MODELS]
    for model in models:
        if not model.is_file():
            print(f"bench: missing cell model {model}")
            return 1

    period = design["clocks"][0]["period_ns"]
    passed = 0
    failed = 0
    for entry in bench["plusargs"]:
        name = entry.replace("+", "").replace(" ", ",").replace("=", "-")
        log = out / f"{name}.log"
        command = ["poppy", "sim", "-f", str(out / "files.f"), "--top", bench["top"],
                   "--timescale", bench.get("timescale", "1ns/1ps")]
        for model in models:
            command += ["-v", str(model)]
        command += entry.split() + [f"+period_ns={period}"]
        start = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            text = result.stdout
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            text += "\nbench: time-out\n"
            code = -1
        log.write_text(text)
        lines = [line for line in text.splitlines() if line.strip()]
        last = lines[-1].strip() if lines else ""
        ok = code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in text
        seconds = time.time() - start
        if ok:
            passed += 1
            print(f"bench: pass {entry} ({seconds:.1f} s)")
        else:
            failed += 1
            reason = next((line for line in lines if "BENCH FAIL" in line), last)
            print(f"bench: FAIL {entry} ({seconds:.1f} s): {reason}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
