#!/usr/bin/env python3
# Counter preload for the netlists

import argparse
import pathlib
import re
import sys

BENCH = "dqb_top_saturation_tb"
CHANNELS = 8

# Registers by module: name, stem of the cell's name, bits
GRANTS = ("GRANTS_IGNORED", "u_credit.sts_grants_ignored", 32)
DROPS = ("DROPS<N>", "u_ret_out.drop_count", 16)
READY = ("credit ready", "u_credit.sts_ready", 1)


def note(message):
    print(f"saturation_preload: {message}", flush=True)


def module_text(path, name):
    """The text of one module of a netlist."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module\s+{name}\b(.*?)^endmodule\b", text, re.S | re.M)
    if not match:
        sys.exit(f"saturation_preload: no module {name} in {path}")
    return match.group(1)


def find_flops(text, register, where):
    """The cells of a register, by bit. Each must be a flip-flop with pins D and QN."""
    label, stem, width = register
    bit = r"\[(\d+)\]" if width > 1 else r"()"
    pattern = re.compile(r"^\s*(\w+)\s+(\\" + re.escape(stem) + bit + r"\$\S*)\s+\((.*?)\);", re.S | re.M)
    cells = {}
    duplicates = []
    for match in pattern.finditer(text):
        cell, name, index, pins = match.groups()
        index = int(index) if index else 0
        if not re.search(r"\.D\s*\(", pins) or not re.search(r"\.QN\s*\(", pins):
            sys.exit(f"saturation_preload: {name} in {where} is a {cell} without pins D and QN")
        if index in cells:
            duplicates.append(index)
        cells[index] = (name, cell)

    # Stop unless every bit is there once
    found = sorted(cells)
    kinds = sorted({cell for _, cell in cells.values()})
    note(f"{where}: {label} ({stem}) has {len(found)} of {width} bits {found}, cells {kinds}")
    missing = [index for index in range(width) if index not in cells]
    extra = [index for index in found if index >= width]
    if missing or extra or duplicates:
        sys.exit(f"saturation_preload: {where}: {label} needs exactly bits 0 to {width - 1}, "
                 f"missing {missing}, beyond {extra}, repeated {duplicates}")
    return [cells[index][0] for index in range(width)]


def find_channels(text, where):
    """The partition instances u_chan0 to u_chan7."""
    channels = {}
    for match in re.finditer(r"^\s*dqb_chan\s+(\S+)\s*\(", text, re.M):
        number = re.fullmatch(r"u_chan(\d+)", match.group(1))
        if not number:
            sys.exit(f"saturation_preload: {where}: unexpected partition instance {match.group(1)}")
        channels[int(number.group(1))] = match.group(1)
    note(f"{where}: partitions {[channels[n] for n in sorted(channels)]}")
    if sorted(channels) != list(range(CHANNELS)):
        sys.exit(f"saturation_preload: {where}: needs exactly u_chan0 to u_chan{CHANNELS - 1}")
    return [channels[n] for n in range(CHANNELS)]


def pin(path, name, port):
    """A cell's pin by absolute name. An escaped name ends in a space."""
    return f"{BENCH}.dut.{path}{name} .{port}"


def write_module(top, chan, grants, drops, ready, channels):
    lines = [
        "// Counter preload on the netlists",
        "`timescale 1ns/1ps",
        "",
        f"// Written by saturation_preload.py from {top} and {chan}",
        "module dqb_top_saturation_preload;",
        "",
        "  // Forced values. A force may not take an automatic variable, so they are static.",
        "  logic [31:0] grants_value = '0;",
        "  logic [15:0] drops_value  = '0;",
        "",
        "  initial",
        f'    $display("{BENCH}: the preload forces D of {len(grants)} + {CHANNELS} x {len(drops)} netlist flip-flops");',
        "",
        "  // Hold D of GRANTS_IGNORED's flip-flops at value over one rising bclk edge",
        "  task automatic grants_ignored(logic [31:0] value);",
        "    grants_value = value;",
        f"    @(negedge {BENCH}.bclk);",
    ]
    lines += [f"    force {pin('', name, 'D')} = grants_value[{index}];" for index, name in enumerate(grants)]
    lines.append(f"    @(negedge {BENCH}.bclk);")
    lines += [f"    release {pin('', name, 'D')};" for name in grants]
    lines += [
        "  endtask",
        "",
        "  // Hold D of DROPS<channel>'s flip-flops at value over one rising bclk edge",
        "  task automatic drops(int channel, logic [15:0] value);",
        "    drops_value = value;",
        f"    @(negedge {BENCH}.bclk);",
        "    case (channel)",
    ]
    for number, instance in enumerate(channels):
        lines.append(f"      {number}: begin")
        lines += [f"        force {pin(instance + '.', name, 'D')} = drops_value[{index}];"
                  for index, name in enumerate(drops)]
        lines.append("      end")
    lines += [
        "    endcase",
        f"    @(negedge {BENCH}.bclk);",
        "    case (channel)",
    ]
    for number, instance in enumerate(channels):
        lines.append(f"      {number}: begin")
        lines += [f"        release {pin(instance + '.', name, 'D')};" for name in drops]
        lines.append("      end")
    lines += [
        "    endcase",
        "  endtask",
        "",
        "  // Read GRANTS_IGNORED's flip-flops, whose QN is the inverse of the stored bit",
        "  function automatic logic [31:0] grants_ignored_register();",
        "    return ~{",
    ]
    lines += [f"      {pin('', name, 'QN')}," for name in reversed(grants)]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "    };",
        "  endfunction",
        "",
        "  // Read the credit block's ready flag",
        "  function automatic logic credit_ready();",
        f"    return ~{pin('', ready[0], 'QN')};",
        "  endfunction",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the saturation bench's preload for the netlists")
    parser.add_argument("--top-netlist", required=True, help="netlist of dqb_top")
    parser.add_argument("--chan-netlist", required=True, help="netlist of dqb_chan")
    parser.add_argument("--out", required=True, help="SystemVerilog file to write")
    args = parser.parse_args()

    # Find the top's registers and partitions
    note(f"reading {args.top_netlist}")
    top = module_text(args.top_netlist, "dqb_top")
    grants = find_flops(top, GRANTS, "dqb_top")
    ready = find_flops(top, READY, "dqb_top")
    channels = find_channels(top, "dqb_top")

    # Find the partition's register
    note(f"reading {args.chan_netlist}")
    chan = module_text(args.chan_netlist, "dqb_chan")
    drops = find_flops(chan, DROPS, "dqb_chan")

    # Write the module
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(write_module(args.top_netlist, args.chan_netlist, grants, drops, ready, channels))
    note(f"wrote {out}: {len(grants)} GRANTS_IGNORED bits, {len(drops)} DROPS bits in each of {len(channels)} partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
