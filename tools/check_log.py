#!/usr/bin/env python3
"""Fail a router stage whose log shows a constraint that matched nothing or an unconstrained endpoint."""

import re
import sys

# The router's timer warns once for every SDC object that matches nothing, for exceptions left empty by that,
# and in check_setup for endpoints that no constraint times
PATTERN = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing)|Warning: There (is|are) \d+ unconstrained endpoint")


def main(paths):
    misses = []
    for path in paths:
        with open(path, errors="replace") as log:
            misses += [f"{path}: {line.rstrip()}" for line in log if PATTERN.search(line)]
    for miss in misses:
        print(miss)
    if misses:
        sys.exit(f"check_log: {len(misses)} constraints match nothing or leave endpoints untimed")
    print(f"check_log: every constraint matched, no endpoint untimed ({' '.join(paths)})")


if __name__ == "__main__":
    main(sys.argv[1:])
