#!/usr/bin/env python3
"""Cell counts of a synthesized netlist, in total and by unit instance."""

import argparse
import collections
import re

from settings import read_netlist_instances

SPARE = re.compile(r"^(BUF|TIE|HB)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plan", type=int, default=0, help="planned cell count")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that are macros or hardened blocks")
    options = parser.parse_args()

    total = collections.Counter()
    logic = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    for master, name in read_netlist_instances(options.netlist):
        unit = name.split(".", 1)[0] if "." in name else "(own)"
        if master in options.macros:
            macros[unit] += 1
            continue
        total[unit] += 1
        if not SPARE.match(master):
            logic[unit] += 1
        if master.startswith(("DFF", "SDF", "DHL", "DLL")):
            flops[unit] += 1

    print(f"{'unit':<24} {'cells':>8} {'logic':>8} {'flops':>8} {'macros':>7}")
    for unit in sorted(total, key=lambda key: -total[key]):
        print(f"{unit:<24} {total[unit]:>8} {logic[unit]:>8} {flops[unit]:>8} {macros[unit]:>7}")
    all_cells = sum(total.values())
    print(f"{'total':<24} {all_cells:>8} {sum(logic.values()):>8} {sum(flops.values()):>8} {sum(macros.values()):>7}")
    if options.plan:
        print(f"plan {options.plan}: {100.0 * all_cells / options.plan:.0f}% of the planned count")


if __name__ == "__main__":
    main()
