#!/usr/bin/env python3
# Patched copy of the sources

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests"]


def rebase(name, root):
    if name.split("/")[0] in COPIED:
        return f"{root}/{name}"
    return name


def main():
    parser = argparse.ArgumentParser(description="copy the sources into a build folder, apply a patch and rebase the design files")
    parser.add_argument("--patch", help="patch for patch -p1; without it the copy is left as it is")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--designs", nargs="+", default=["designs/dqb_chan.json", "designs/dqb_top.json"])
    parser.add_argument("--keep", action="store_true", help="keep the folder's sources and rewrite only the design files")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    if not options.keep:
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        for folder in COPIED:
            shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        print(f"sources: copied {', '.join(COPIED)} to {out}")

    # Apply the patch; a hunk that does not apply stops the copy
    if options.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--remove-empty-files", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
                                 "-i", str(pathlib.Path(options.patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"sources: {options.patch} does not apply")
            return 1
        print(f"sources: applied {options.patch}")

    # Design files of the copy, with every copied path under the copy's folder
    (out / "designs").mkdir(exist_ok=True)
    for name in options.designs:
        design = json.loads(pathlib.Path(name).read_text())
        design["files"] = [rebase(item, options.out) for item in design["files"]]
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [rebase(item, options.out) for item in bench.get(key, [])]
        missing = [item for item in design["files"] + bench["files"] if not pathlib.Path(item).is_file()]
        if missing:
            print(f"sources: {name} names files that the copy lacks: {missing}")
            return 1
        target = out / "designs" / pathlib.Path(name).name
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"sources: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
