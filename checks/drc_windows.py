#!/usr/bin/env python3
"""DRC windows judged by sign-off runs"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0


def log(text):
    print(f"drc windows: {text}", flush=True)


def die_of(def_file):
    """Die box of a DEF, in microns."""
    text = Path(def_file).read_text(errors="replace")[:20000]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    return [float(value) / units for value in box]


def judged(run, die, pitch):
    """Grid squares of the windows that one run cut out, from its window layouts."""
    import klayout.db as db

    if not (run / "report.json").is_file():
        raise SystemExit(f"drc windows: {run} has no report; the run did not finish")
    report = json.loads((run / "report.json").read_text())
    drc = report["checks"].get("drc")
    if drc is None or drc["status"] not in ("pass", "fail"):
        raise SystemExit(f"drc windows: {run} has no finished drc check")
    files = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not files:
        raise SystemExit(f"drc windows: {run} has no window layouts")
    squares = set()
    for path in files:
        # Wires are written whole, so the window is the grid square that holds most of the small shapes
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        counts = {}
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < 1 and box.height() < 1:
                    key = (math.floor(((box.left + box.right) / 2 - die[0]) / pitch[0]),
                           math.floor(((box.bottom + box.top) / 2 - die[1]) / pitch[1]))
                    counts[key] = counts.get(key, 0) + 1
        if not counts:
            raise SystemExit(f"drc windows: {path} holds no small shape")
        square = max(counts, key=counts.get)
        squares.add(square)
    if len(squares) != len(files):
        raise SystemExit(f"drc windows: {run} has {len(files)} windows on {len(squares)} squares")
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    return squares, drc["status"], markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level, for its die")
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc")
    options = parser.parse_args()

    die = die_of(options.def_file)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)
    total = columns * rows

    # Windows share the die out evenly, each at most 10 um on a side
    pitch = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows)
    seen = set()
    failed = False
    for run in options.runs:
        squares, status, markers = judged(Path(run), die, pitch)
        new = len(squares - seen)
        seen |= squares
        failed |= status != "pass"
        log(f"{run}: {len(squares)} windows, {new} not judged before, drc {status}, {markers} markers; "
            f"{len(seen)} of {total} judged so far ({100 * len(seen) / total:.1f}%)")
    left = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in seen)
    log(f"{len(seen)} of {total} windows judged ({100 * len(seen) / total:.1f}%), {len(left)} not")
    if left and len(left) <= 20:
        log("not judged: " + " ".join(f"({column}, {row})" for column, row in left))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
