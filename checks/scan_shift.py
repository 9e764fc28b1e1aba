#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
WALK_BITS = 16
RANDOM_BITS = 64
TESTBENCH = "scan_shift_tb"
REPORTED = 5


def log(text):
    print(f"scan shift: {text}", flush=True)


def give_up(reason):
    log(f"FAIL: {reason}")
    print("SCAN SHIFT FAIL")
    return 1


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.output_bits = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port(self, name):
        return next((port for port in self.ports if port[1] == name), None)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


# Structural Verilog as written by the router
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.#=]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = TOKEN.findall(COMMENT.sub(" ", Path(path).read_text()))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'} at token {self.position}, "
                               f"found {token!r}")
        self.position += 1
        return token

    @staticmethod
    def identifier(token):
        return token if re.match(r"^[A-Za-z_\\]", token) else None

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    self.connect(module, Instance("assign", f"assign {target}", {"A": source, "Y": target}))
            elif self.identifier(token):
                self.instance(module, token)
            else:
                raise NetlistError(f"{self.path}: unexpected {token!r} in {module.name}")
        for direction, name in module.ports:
            if direction == "output":
                for bit in module.bits(name):
                    module.output_bits[bit] = name
        return module

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take().lstrip("\\") if self.peek().startswith("\\") else self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports.append((kind, name))
            if self.take() == ";":
                break

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = re.match(r"(\d*)'[sS]?([bBoOdDhH].*)", token).groups()
            if value[0] not in "bB":
                raise NetlistError(f"{self.path}: constant {token} in {module.name} is not binary")
            digits = value[1:].replace("_", "").lower()
            digits = digits.rjust(int(width or len(digits)), "0")
            return [f"constant {digit}" for digit in digits]
        if not self.identifier(token):
            raise NetlistError(f"{self.path}: unexpected {token!r} in a connection in {module.name}")
        name = self.take()
        escaped = name.startswith("\\")
        name = name.lstrip("\\")
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select of {name} in {module.name}")
            self.take("]")
            return [f"{name}[{index}]"]
        return [name] if escaped else module.bits(name)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell} in {module.name}")
        name = self.take().lstrip("\\")
        pins = {}
        self.take("(")
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        self.connect(module, Instance(cell, name, pins))

    @staticmethod
    def connect(module, instance):
        module.instances.append(instance)
        for pin, net in instance.pins.items():
            module.loads.setdefault(net, []).append((instance, pin))


def read_netlist(path):
    if not Path(path).is_file():
        raise NetlistError(f"no netlist {path}")
    modules = Parser(path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# Cell roles in the chain
def is_scan_flop(cell):
    return cell.startswith("SDFH") or cell.startswith("SDFL")


def is_spare(instance):
    return instance.name.startswith("spare_")


def buffer_kind(instance):
    if instance.cell == "assign" or re.match(r"^(BUF|HB)", instance.cell):
        return 0
    if instance.cell.startswith("INV"):
        return 1
    return None


def tree(module, start):
    """Every net that a port's net reaches through buffers and inverters, with its polarity."""
    polarity = {start: 0}
    pending = [start]
    while pending:
        net = pending.pop()
        for instance, pin in module.loads.get(net, []):
            kind = buffer_kind(instance)
            if kind is None or pin != "A" or "Y" not in instance.pins:
                continue
            output = instance.pins["Y"]
            value = polarity[net] ^ kind
            if output in polarity:
                if polarity[output] != value:
                    raise NetlistError(f"{module.name}: net {output} is reached in both polarities")
                continue
            polarity[output] = value
            pending.append(output)
    return polarity


class Level:
    """One module with its scan controls and the chains of its partitions."""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.scan_en = tree(module, "scan_en") if module.port("scan_en") else {}
        self.scan_mode = tree(module, "scan_mode") if module.port("scan_mode") else {}

    def leaves(self, start, parity):
        """Scan inputs, output gates and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        seen = {start}
        pending = [(start, parity)]
        while pending:
            net, value = pending.pop()
            if net.startswith("scan_out[") and net in self.module.output_bits:
                found.append(("port", int(net[9:-1]), net, value))
            for instance, pin in self.module.loads.get(net, []):
                kind = buffer_kind(instance)
                if kind is not None and pin == "A":
                    output = instance.pins.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, value ^ kind))
                elif is_scan_flop(instance.cell) and pin == "SI":
                    found.append(("flop", instance, net, value))
                elif instance.cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", instance, int(pin[8:-1]), value))
                elif re.match(r"^AND2x", instance.cell) and pin in ("A", "B"):
                    other = instance.pins.get("B" if pin == "A" else "A")
                    if self.scan_mode.get(other) == 0:
                        found.append(("gate", instance, net, value))
        return found

    def trace(self, index, partition_chains=None, expect_partition=None):
        """Flops, polarity and partition crossings of the chain that starts at scan_in[index]."""
        start = f"scan_in[{index}]"
        flops = 0
        parity = 0
        visited = set()
        crossings = []
        net = start
        through_gate = False
        while True:
            found = self.leaves(net, parity)
            if not found:
                return {"error": f"ends after {flops} flops at net {net}, which reaches no scan input or scan_out"}
            if len(found) > 1:
                names = ", ".join(describe(leaf) for leaf in found[:3])
                return {"error": f"forks after {flops} flops at net {net} ({names})"}
            kind, item, detail, parity = found[0]
            if kind == "port":
                if not through_gate:
                    return {"error": f"reaches scan_out[{item}] after {flops} flops without the scan_mode gate"}
                if item != index:
                    return {"error": f"ends at scan_out[{item}], not scan_out[{index}]"}
                if expect_partition is not None and crossings != expect_partition:
                    where = " and ".join(f"{name} chain {chain}" for name, chain in crossings) or "no partition"
                    wanted = " and ".join(f"{name} chain {chain}" for name, chain in expect_partition) or \
                        "no partition"
                    return {"error": f"passes {where}, expected {wanted}"}
                return {"flops": flops, "parity": parity, "crossings": crossings}
            if kind == "flop":
                if item.name in visited:
                    return {"error": f"loops back to flop {item.name} after {flops} flops"}
                visited.add(item.name)
                self.chained.add(item.name)
                flops += 1
                parity ^= 1
                net = item.pins.get("QN")
                if net is None:
                    return {"error": f"flop {item.name} has no QN connection"}
                through_gate = False
            elif kind == "gate":
                net = item.pins.get("Y")
                through_gate = True
            else:
                chain = detail
                inner = partition_chains[item.cell][chain]
                if "error" in inner:
                    return {"error": f"partition chain {chain} of {item.name} {inner['error']}"}
                flops += inner["flops"]
                parity ^= inner["parity"]
                crossings.append((item.name, chain))
                net = item.pins.get(f"scan_out[{chain}]")
                if net is None:
                    return {"error": f"scan_out[{chain}] of {item.name} is not connected"}
                through_gate = True

    def chains(self, count, partition_chains=None, expect=None):
        self.chained = set()
        results = []
        for index in range(count):
            expected = expect(index) if expect else None
            scan_in = f"scan_in[{index}]"
            if scan_in not in self.module.bits("scan_in") or not self.module.port("scan_in"):
                results.append({"error": f"missing chain: the netlist has no {scan_in}"})
            elif f"scan_out[{index}]" not in self.module.output_bits:
                results.append({"error": f"missing chain: the netlist has no scan_out[{index}]"})
            elif scan_in not in self.module.loads:
                results.append({"error": f"missing chain: {scan_in} drives nothing"})
            else:
                results.append(self.trace(index, partition_chains, expected))
        return results

    def control_faults(self):
        """Scan flops and partitions whose scan_en or scan_mode is not on the port's buffer tree."""
        faults = []
        for instance in self.module.instances:
            if is_scan_flop(instance.cell) and is_spare(instance):
                continue
            if is_scan_flop(instance.cell):
                if self.scan_en.get(instance.pins.get("SE")) != 0:
                    faults.append(f"{self.module.name}: flop {instance.name} has SE on net "
                                  f"{instance.pins.get('SE')}, not on scan_en")
            elif instance.cell in self.partitions:
                for pin, polarity in (("scan_en", self.scan_en), ("scan_mode", self.scan_mode)):
                    if polarity.get(instance.pins.get(pin)) != 0:
                        faults.append(f"{self.module.name}: {instance.name} has {pin} on net "
                                      f"{instance.pins.get(pin)}, not on {pin}")
        return faults

    def unchained(self):
        return [instance.name for instance in self.module.instances
                if is_scan_flop(instance.cell) and not is_spare(instance) and instance.name not in self.chained]

    def spare_faults(self):
        """Spare flops, and those of them that are on a chain or have SE, SI or D off a tie cell."""
        tied = set()
        for instance in self.module.instances:
            if re.match(r"^TIE(LO|HI)", instance.cell):
                tied.update(instance.pins.values())
        spares = 0
        faults = []
        for instance in self.module.instances:
            if not (is_scan_flop(instance.cell) and is_spare(instance)):
                continue
            spares += 1
            if instance.name in self.chained:
                faults.append(f"{self.module.name}: spare flop {instance.name} is on a chain")
            loose = [pin for pin in ("SE", "SI", "D") if instance.pins.get(pin) not in tied]
            if loose:
                faults.append(f"{self.module.name}: spare flop {instance.name} has {', '.join(loose)} on no tie cell")
        return spares, faults


def describe(leaf):
    kind, item, detail, _ = leaf
    if kind == "port":
        return f"scan_out[{item}]"
    if kind == "partition":
        return f"{item.name} scan_in[{detail}]"
    return f"{kind} {item.name}"


# Cell models
def write_models(out, cells, source):
    """Copies of the kit's RVT models for every flavour in use, and empty modules for cells without pins."""
    folder = out / "models"
    folder.mkdir(parents=True, exist_ok=True)
    flavours = sorted({KIT_SUFFIX.match(cell).group(2) for cell in cells if KIT_SUFFIX.match(cell)})
    known = set()
    files = []
    for name in KIT_MODELS:
        path = source / name
        if not path.is_file():
            raise NetlistError(f"no cell model {path}")
        text = path.read_text()
        known |= {KIT_SUFFIX.match(module).group(1) for module in re.findall(r"^module\s+(\w+)", text, re.M)
                  if KIT_SUFFIX.match(module)}

        # Delay every flop output by one step, because a clock tree of zero-delay buffers could otherwise
        # clock a flop after its neighbour's output has already changed
        if "SEQ" in name:
            flops = len(re.findall(r"^module\s+(?:DFF|SDF)", text, re.M))
            text, delayed = re.subn(r"(module\s+(?:DFF|SDF)\w+[^`]*?)\bbuf \((QN?), ", r"\1buf #(0.01) (\2, ", text)
            if delayed != flops:
                raise NetlistError(f"{path}: delayed {delayed} flop outputs of {flops}")
        for flavour in flavours:
            copy = folder / name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(text if flavour == "R" else text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(copy)
    stubs = []
    for cell, connected in sorted(cells.items()):
        match = KIT_SUFFIX.match(cell)
        if not match or match.group(1) in known:
            continue
        if connected:
            raise NetlistError(f"no cell model for {cell}")
        stubs.append(f"module {cell};\nendmodule\n")
    if stubs:
        (folder / "empty_cells.v").write_text("".join(stubs))
        files.append(folder / "empty_cells.v")
    return files


# Stimulus and testbench
def stimulus(chains, cycles, seed):
    streams = []
    for index in range(chains):
        draw = random.Random(seed * 1000 + index)
        walk = [1] + [0] * (WALK_BITS - 1) + [0] + [1] * (WALK_BITS - 1)
        streams.append(walk + [draw.randint(0, 1) for _ in range(cycles - len(walk))])
    return streams


def write_testbench(out, module, width, cycles, scan_clocks):
    lines = [
        "`timescale 1ns/1ps",
        "",
        f"module {TESTBENCH};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        "",
    ]
    connections = []
    for direction, name in module.ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in scan_clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_mode", "scan_en") or name.endswith("_n") or name == "presetn":
            connections.append(f".{name}('1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{(out / 'pattern.mem').resolve()}\", pattern);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #2 clock = 1'b1;",
        "      #3 $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      #2 clock = 1'b0;",
        "      #3;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / f"{TESTBENCH}.sv").write_text("\n".join(lines))


def compare(observed, stream, flops, parity):
    """Wrong and unknown bits from the cycle at which the first input bit reaches scan_out."""
    wrong = []
    unknown = []
    for cycle in range(flops - 1, len(observed)):
        value = observed[cycle]
        expected = stream[cycle - flops + 1] ^ parity
        if value not in "01":
            unknown.append(cycle)
        elif int(value) != expected:
            wrong.append(cycle)
    return wrong, unknown


def observation(observed, stream):
    found = measured_length(observed, stream)
    if found:
        return f"; the simulated output follows the input after {found[0]} cycles"
    unknown = sum(1 for value in observed[-RANDOM_BITS:] if value not in "01")
    if unknown:
        return f"; the simulated output is unknown in {unknown} of the last {RANDOM_BITS} cycles"
    return "; the simulated output follows no shift of the input"


def measured_length(observed, stream):
    """The chain length and polarity that the output matches, if any."""
    known = [cycle for cycle, value in enumerate(observed) if value in "01"]
    for flops in range(1, len(observed) - 2 * WALK_BITS):
        for parity in (0, 1):
            cycles = [cycle for cycle in known if cycle >= flops - 1]
            if len(cycles) >= 2 * WALK_BITS and all(
                    int(observed[cycle]) == stream[cycle - flops + 1] ^ parity for cycle in cycles):
                return flops, parity
    return None


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", nargs=2, metavar=("MODULE", "NETLIST"),
                        help="a hardened partition that the netlist instantiates, with its own netlist")
    parser.add_argument("--partition-chains", type=int, default=0)
    parser.add_argument("--scan-clocks", nargs="+", required=True, help="clock ports that carry the scan clock")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--models", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                 / "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", required=True, help="command that runs a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    try:
        log(f"reading {args.netlist}")
        modules = read_netlist(args.netlist)
        partition_files = []
        if args.partition:
            log(f"reading {args.partition[1]}")
            partition_modules = read_netlist(args.partition[1])
            if args.partition[0] not in partition_modules:
                raise NetlistError(f"{args.partition[1]}: no module {args.partition[0]}")
            modules.update(partition_modules)
            partition_files.append(args.partition[1])
        instantiated = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"expected one top module, found {tops}")
        top = modules[tops[0]]
        log(f"{top.name}: {len(top.instances)} instances")
    except NetlistError as error:
        return give_up(error)

    # Trace the chains
    failures = []
    partitions = {}
    partition_chains = {}
    try:
        if args.partition:
            name = args.partition[0]
            level = Level(modules[name], {})
            partition_chains[name] = level.chains(args.partition_chains)
            partitions[name] = level
            for fault in level.control_faults():
                failures.append(fault)
            unchained = level.unchained()
            if unchained:
                failures.append(f"{name}: {len(unchained)} scan flops on no chain ({', '.join(unchained[:REPORTED])})")
            spares, faults = level.spare_faults()
            failures += faults
            log(f"{name}: {spares} spare flops, {len(faults)} faults among them (a spare is on no chain and has "
                "SE, SI and D on a tie cell)")
            lengths = [chain["flops"] for chain in partition_chains[name] if "flops" in chain]
            log(f"{name}: {len(lengths)} of {args.partition_chains} chains traced, "
                f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
        level = Level(top, set(partitions))
        instances = sorted((instance for instance in top.instances if instance.cell in partitions),
                           key=lambda instance: int(re.sub(r"\D", "", instance.name) or 0))
        own = args.chains - len(instances) * args.partition_chains
        if own < 0:
            raise NetlistError(f"{len(instances)} partitions of {args.partition_chains} chains exceed {args.chains}")

        # Own chains come first, then each partition's in instance order
        def expect(index):
            if index < own:
                return []
            offset = index - own
            return [(instances[offset // args.partition_chains].name, offset % args.partition_chains)]

        log(f"tracing {args.chains} chains from scan_in to scan_out")
        results = level.chains(args.chains, partition_chains, expect if instances else None)
        failures += level.control_faults()
        unchained = level.unchained()
        if unchained:
            failures.append(f"{top.name}: {len(unchained)} scan flops on no chain ({', '.join(unchained[:REPORTED])})")
        spares, faults = level.spare_faults()
        failures += faults
        log(f"{top.name}: {spares} spare flops, {len(faults)} faults among them (a spare is on no chain and has "
            "SE, SI and D on a tie cell)")
    except NetlistError as error:
        return give_up(error)
    flop_count = sum(1 for instance in top.instances if is_scan_flop(instance.cell) and not is_spare(instance))
    spare_count = sum(1 for instance in top.instances if is_scan_flop(instance.cell) and is_spare(instance))
    for instance in instances:
        inner_flops = [inner for inner in modules[instance.cell].instances if is_scan_flop(inner.cell)]
        flop_count += sum(1 for inner in inner_flops if not is_spare(inner))
        spare_count += sum(1 for inner in inner_flops if is_spare(inner))
    log(f"{flop_count} scan flops, SE checked on every one, and {spare_count} spare flops, each checked to be on no "
        "chain and tied")

    # Write models, pattern and testbench
    width = len(top.bits("scan_in")) if top.port("scan_in") else 0
    if width != args.chains:
        failures.append(f"scan_in has {width} bits, not {args.chains}")
    if width == 0:
        return give_up(f"{top.name} has no scan_in port")
    lengths = [result["flops"] for result in results if "flops" in result]
    cycles = max(lengths, default=0) + 2 * WALK_BITS + RANDOM_BITS
    cells = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules and instance.cell != "assign":
                cells[instance.cell] = cells.get(instance.cell, False) or bool(instance.pins)
    macro_names = set()
    for path in args.macros:
        macro_names |= set(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    try:
        model_files = write_models(out, {cell: connected for cell, connected in cells.items()
                                         if cell not in macro_names}, Path(args.models))
    except NetlistError as error:
        return give_up(error)
    streams = stimulus(width, cycles, args.seed)
    (out / "pattern.mem").write_text("".join(
        "".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n" for cycle in range(cycles)))
    write_testbench(out, top, width, cycles, set(args.scan_clocks))
    sources = [Path(args.netlist)] + [Path(path) for path in partition_files] + \
        [Path(path) for path in args.macros] + model_files + [out / f"{TESTBENCH}.sv"]
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in sources))

    # Simulate
    log(f"simulating {cycles} shift cycles on {', '.join(args.scan_clocks)} with scan_mode and scan_en at 1")
    command = shlex.split(args.simulator) + [str((out / "files.f").resolve())]
    simulated = time.time()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout, cwd=out)
        text = run.stdout
        code = run.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\ntime-out after {args.timeout} s\n"
        code = -1
    except FileNotFoundError as error:
        text = str(error)
        code = -1
    (out / "simulation.log").write_text(text)
    simulation_seconds = time.time() - simulated
    observed = {}
    for line in text.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2).lower()
    complete = code == 0 and "SHIFT DONE" in text and len(observed) == cycles and \
        all(len(value) == width for value in observed.values())
    if not complete:
        tail = [line for line in text.splitlines() if line.strip()][-5:]
        failures.append(f"simulation did not finish (exit {code}, {len(observed)} of {cycles} cycles), "
                        f"see {out / 'simulation.log'}: " + " | ".join(tail))
    log(f"simulation took {simulation_seconds:.1f} s")

    # Compare every chain
    passed = 0
    for index in range(max(width, args.chains)):
        if index >= args.chains:
            print(f"chain {index}: FAIL, scan_in[{index}] is beyond {args.chains} chains")
            continue
        result = results[index]
        if index >= width:
            print(f"chain {index}: FAIL, {result['error']}")
            continue
        column = "".join(observed.get(cycle, "x" * width)[width - 1 - index] for cycle in range(cycles))
        crossing = "".join(f", through {name} chain {chain}" for name, chain in result.get("crossings", []))
        if "error" in result:
            seen = observation(column, streams[index]) if complete else ""
            print(f"chain {index}: FAIL, {result['error']}{seen}")
            continue
        if not complete:
            print(f"chain {index}: {result['flops']} flops{crossing}, FAIL, no simulation result")
            continue
        wrong, unknown = compare(column, streams[index], result["flops"], result["parity"])
        if wrong or unknown:
            seen = observation(column, streams[index])
            first = min(wrong + unknown)
            print(f"chain {index}: {result['flops']} flops{crossing}, FAIL, {len(wrong)} wrong and {len(unknown)} "
                  f"unknown bits of {cycles - result['flops'] + 1}, first at cycle {first}{seen}")
            continue
        passed += 1
        print(f"chain {index}: {result['flops']} flops{crossing}, pass")

    # Summary
    for fault in failures[:20]:
        log(f"FAIL: {fault}")
    if len(failures) > 20:
        log(f"FAIL: {len(failures) - 20} more faults")
    log(f"{top.name}: {passed} of {args.chains} chains shift, {min(lengths, default=0)} to "
        f"{max(lengths, default=0)} flops, {flop_count} scan flops, {spare_count} spare flops, "
        f"{time.time() - started:.0f} s")
    ok = passed == args.chains and not failures
    print("SCAN SHIFT PASS" if ok else "SCAN SHIFT FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
