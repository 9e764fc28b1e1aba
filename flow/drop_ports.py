#!/usr/bin/env python3
"""Copy of a flat netlist with the named output ports made inner wires."""

import re
import sys


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: drop_ports.py NETLIST PORT...")
    text = open(arguments[0]).read()
    for port in arguments[1:]:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"drop_ports: no output {port}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
