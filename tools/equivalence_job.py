#!/usr/bin/env python3
"""Job file of the equivalence checker for a netlist against the RTL's reference."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--resets", nargs="*", default=[], help="NAME=VALUE resets held for reset_cycles at the start")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--unset-registers", default="", help="power-up of registers that no reset sets")
    parser.add_argument("--hints", nargs="*", default=[], help="folders of synthesis stages that guide the search")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = f"{options.reference}.boxes"
    lines = [
        "input_paths:",
        f"  - {listing([options.reference, boxes])}",
        f"  - {listing([options.netlist, boxes])}",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {listing(options.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(options.clocks)}",
        # Several clocks: glitches and crossings are left to the timing and crossing checks
        "control_rule: off",
    ]
    if options.constants:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in options.constants))
        lines.append(f"constants: {{{held}}}")
    if options.resets:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in options.resets))
        lines.append(f"reset: {{{held}}}")
        lines.append(f"reset_cycles: {options.reset_cycles}")
    if options.unset_registers:
        lines.append(f"unset_registers: {options.unset_registers}")
    if options.hints:
        lines.append(f"hints: {listing(options.hints)}")
    lines += [f"budget_wall_s: {options.wall}", f"threads: {options.threads}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
