#!/usr/bin/env python3
"""Failing setup paths of a timing report, grouped by start and end register bank, with unit and logic depth."""

import collections
import re
import sys


def bank(name):
    """A register or port name with bit indexes and cell suffixes folded."""
    name = re.sub(r"\$_\w+", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit(name):
    return name.split(".", 1)[0] if "." in name else "(partition)"


def main(path):
    text = open(path).read()
    worst = {}
    count = collections.Counter()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", block)
        if not slack:
            continue
        slack = float(slack.group(1))
        # Cells on the data path: lines with an output pin between the start and the end
        depth = len(re.findall(r"^\s+\d+\s+[-\d.]+\s+[-\d.]+ [v^] \S+/\S+ \(", block, re.M))
        key = (bank(start), bank(end))
        count[key] += 1
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, depth)
    print(f"{'slack':>8} {'ends':>5} {'depth':>5}  {'start unit':<16} {'end unit':<16} start -> end")
    for key, (slack, depth) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{slack:8.1f} {count[key]:5d} {depth:5d}  {unit(key[0]):<16} {unit(key[1]):<16} {key[0]} -> {key[1]}")
    if not worst:
        print("no failing setup path")


if __name__ == "__main__":
    main(sys.argv[1])
