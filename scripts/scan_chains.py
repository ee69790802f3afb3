#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys

BUFFER_PREFIXES = ("BUFx", "HB")
INVERTER_PREFIXES = ("INVx", "CKINVDCx")
FLOP_PREFIXES = ("SDF",)
NONSCAN_FLOP_PREFIXES = ("DFF", "DHL", "DLL", "ASYNC")
CLOCK_GATE_PREFIXES = ("ICG",)
PASS_GATES = {"AND": 0, "OR": 0, "NAND": 1, "NOR": 1}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name.lstrip("\\")


def bit_name(name, index):
    return f"{name}[{index}]" if index is not None else name


def range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    bits = []
    if base == "b":
        bits = list(digits)
    elif base == "h":
        for digit in digits:
            bits += list("xxxx" if digit in "xz?" else format(int(digit, 16), "04b"))
    elif base == "o":
        for digit in digits:
            bits += list("xxx" if digit in "xz?" else format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        declared = self.ranges.get(name)
        if declared is None:
            return [name]
        return [bit_name(name, index) for index in range_bits(*declared)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"netlist syntax: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def name(self):
        token = self.take()
        return token.rstrip()

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.take()
                declared = self.range()
                while True:
                    net = self.name()
                    if declared is not None:
                        module.ranges[net] = declared
                    if keyword in ("input", "output", "inout"):
                        module.ports[net] = keyword
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise TraceError(f"parameterized instance of {cell} is not supported")
        instance = Instance(cell, self.name())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            instance.connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                    continue
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits("32'd" + token)
        name = token.rstrip()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [bit_name(name, index) for index in range_bits(msb, lsb)]
            self.take("]")
            return [bit_name(name, msb)]
        return module.bits_of(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def read_cell_directions(paths):
    """Pin directions and widths of the cell models, from their port declarations."""
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:reg|wire|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.split("//")[0]
                words = line.split()
                if words[:1] == ["module"]:
                    current = cells.setdefault(words[1].split("(")[0], {})
                    continue
                if words[:1] == ["endmodule"]:
                    current = None
                    continue
                if current is None:
                    continue
                match = declaration.match(line)
                if match:
                    width = None
                    if match.group(2):
                        width = (int(match.group(3)), int(match.group(4)))
                    for pin in match.group(5).split(","):
                        pin = pin.strip()
                        if pin:
                            current[pin] = (match.group(1), width)
    return cells


class Design:
    """Bit-level drivers of every module, with pin bits of hierarchical and macro instances."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]

    def pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (direction, module.ranges.get(port)) for port, direction in module.ports.items()}
        if cell in self.cells:
            return self.cells[cell]
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin in self.cells:
            return self.cells[twin]
        raise TraceError(f"cell {cell} has neither a model nor a module in the netlists")


class ModuleView:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.union(target, source)
        self.driver = {}
        self.inputs = {}
        self.instances = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits_of(port):
                    self.drive(bit, ("port", bit))
        for instance in module.instances:
            self.instances[instance.name] = instance
            pins = design.pins(instance.cell)
            instance.bits = {}
            for pin, bits in instance.connections.items():
                if pin not in pins:
                    raise TraceError(f"{module.name}: {instance.cell} {instance.name} has no pin {pin}")
                direction, width = pins[pin]
                names = [bit_name(pin, index) for index in range_bits(*width)] if width else [pin]
                if bits and len(bits) != len(names):
                    raise TraceError(f"{module.name}: {instance.name}.{pin} takes {len(names)} bits, given {len(bits)}")
                for name, net in zip(names, bits):
                    instance.bits[name] = net
                    if direction == "output":
                        self.drive(net, ("pin", instance.name, name))

    def root(self, bit):
        path = []
        while self.parent.get(bit, bit) != bit:
            path.append(bit)
            bit = self.parent[bit]
        for item in path:
            self.parent[item] = bit
        return bit

    def union(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def drive(self, net, source):
        if net.startswith("1'b"):
            return
        key = self.root(net)
        if key in self.driver and self.driver[key] != source:
            raise TraceError(f"{self.module.name}: net {net} has two drivers, {self.driver[key]} and {source}")
        self.driver[key] = source

    def source(self, net):
        key = self.root(net)
        if key.startswith("1'b"):
            return ("const", key)
        return self.driver.get(key, ("undriven", net))

    def pin_net(self, instance, pin):
        if pin not in instance.bits:
            raise TraceError(f"{self.module.name}: {instance.cell} {instance.name} leaves pin {pin} open")
        return instance.bits[pin]


def kind_of(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith(BUFFER_PREFIXES):
        return "buffer"
    if base.startswith(INVERTER_PREFIXES):
        return "inverter"
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith(NONSCAN_FLOP_PREFIXES):
        return "nonscan"
    if base.startswith(CLOCK_GATE_PREFIXES):
        return "clock_gate"
    gate = re.match(r"([A-Z]+)\d+x", base)
    if gate and gate.group(1) in PASS_GATES:
        return "gate"
    return "other"


def through_repeaters(view, net):
    """Follow buffers and inverters back from a net; returns the source reached and the inversions."""
    inversions = 0
    for _ in range(10000):
        source = view.source(net)
        if source[0] != "pin":
            return source, net, inversions
        instance = view.instances[source[1]]
        kind = kind_of(instance.cell)
        if kind not in ("buffer", "inverter"):
            return source, net, inversions
        inversions += kind == "inverter"
        net = view.pin_net(instance, "A")
    raise TraceError(f"{view.module.name}: loop of repeaters at {net}")


def port_root(view, net, allow_gates=False):
    """Input port reached backwards through repeaters (and clock gates for a clock), with inversions."""
    inversions = 0
    for _ in range(10000):
        source, net, passed = through_repeaters(view, net)
        inversions += passed
        if source[0] == "port":
            return source[1], inversions
        if source[0] == "pin" and allow_gates:
            instance = view.instances[source[1]]
            if kind_of(instance.cell) == "clock_gate":
                net = view.pin_net(instance, "CLK")
                continue
        return None, inversions
    raise TraceError(f"{view.module.name}: loop at {net}")


class Chain:
    def __init__(self, index):
        self.index = index
        self.steps = []
        self.clocks = set()
        self.gates = []
        self.start = None

    @property
    def flops(self):
        return [step for step in self.steps if step[0] == "flop"]

    @property
    def parity(self):
        return sum(step[2] for step in self.steps) % 2


def chain_source(view, net, scan_in, sub_chains):
    source, _, _ = through_repeaters(view, net)
    if source[0] == "port":
        return source[1].startswith(scan_in + "[")
    if source[0] != "pin":
        return False
    instance = view.instances[source[1]]
    if kind_of(instance.cell) == "flop" and source[2] == "QN":
        return True
    return instance.cell in sub_chains and source[2].startswith("scan_out[")


def trace_chain(view, index, scan_in, scan_out, sub_chains):
    """Steps of one chain from scan_in to scan_out: (kind, name, inversion, clock)."""
    chain = Chain(index)
    net = bit_name(scan_out, index)
    reached = f"port {net}"
    seen = set()
    steps = []
    while True:
        source = view.source(net)
        where = f"chain {index}: "
        if source[0] == "port":
            if source[1] != bit_name(scan_in, index):
                raise TraceError(where + f"starts at {source[1]}, not at {bit_name(scan_in, index)}")
            chain.start = source[1]
            break
        if source[0] == "const":
            raise TraceError(where + f"cut: {reached} is tied to {source[1]}")
        if source[0] == "undriven":
            raise TraceError(where + f"cut: {reached} (net {net}) has no driver")
        if source[0] != "pin":
            raise TraceError(where + f"stops at {source}")
        instance = view.instances[source[1]]
        if instance.name in seen:
            raise TraceError(where + f"loops back to {plain(instance.name)}")
        seen.add(instance.name)
        kind = kind_of(instance.cell)
        pin = source[2]
        if kind == "buffer":
            steps.append(("buffer", instance.name, 0, None))
            net = view.pin_net(instance, "A")
            reached = f"pin A of {plain(instance.name)}"
        elif kind == "inverter":
            steps.append(("inverter", instance.name, 1, None))
            net = view.pin_net(instance, "A")
            reached = f"pin A of {plain(instance.name)}"
        elif kind == "flop" and pin == "QN":
            clock, _ = port_root(view, view.pin_net(instance, "CLK"), allow_gates=True)
            if clock is None:
                raise TraceError(where + f"clock of {plain(instance.name)} reaches no clock port")
            enable, enable_inversions = port_root(view, view.pin_net(instance, "SE"))
            if enable != "scan_en" or enable_inversions % 2:
                raise TraceError(where + f"SE of {plain(instance.name)} is not driven by scan_en (reaches {enable})")
            steps.append(("flop", instance.name, 1, clock))
            net = view.pin_net(instance, "SI")
            reached = f"pin SI of {plain(instance.name)}"
        elif kind == "nonscan":
            raise TraceError(where + f"passes the non-scan cell {instance.cell} {plain(instance.name)}")
        elif instance.cell in sub_chains and pin.startswith("scan_out["):
            sub_index = int(pin[len("scan_out["):-1])
            sub = sub_chains[instance.cell][sub_index]
            clock, _ = port_root(view, view.pin_net(instance, "clk"), allow_gates=True)
            enable, enable_inversions = port_root(view, view.pin_net(instance, "scan_en"))
            if enable != "scan_en" or enable_inversions % 2:
                raise TraceError(where + f"scan_en of {plain(instance.name)} is not driven by scan_en (reaches {enable})")
            for kind_inner, name, inversion, inner_clock in reversed(sub.steps):
                steps.append((kind_inner, f"{plain(instance.name)}/{name}", inversion, clock if inner_clock else None))
            net = view.pin_net(instance, f"scan_in[{sub_index}]")
            reached = f"pin scan_in[{sub_index}] of {plain(instance.name)}"
        elif kind == "gate":
            inputs = [pin_name for pin_name, (direction, _) in view.design.pins(instance.cell).items()
                      if direction == "input"]
            carrying = [pin_name for pin_name in inputs
                        if chain_source(view, view.pin_net(instance, pin_name), scan_in, sub_chains)]
            if len(carrying) != 1:
                raise TraceError(where + f"{instance.cell} {plain(instance.name)} has {len(carrying)} inputs from the chain")
            base = re.match(r"([A-Z]+)\d+x", instance.cell).group(1)
            steps.append(("gate", instance.name, PASS_GATES[base], None))
            chain.gates.append((instance.name, instance.cell, carrying[0],
                                [view.pin_net(instance, other) for other in inputs if other != carrying[0]]))
            net = view.pin_net(instance, carrying[0])
            reached = f"pin {carrying[0]} of {plain(instance.name)}"
        else:
            raise TraceError(where + f"stops at {instance.cell} {plain(instance.name)} pin {pin}")
    chain.steps = list(reversed(steps))
    chain.clocks = {step[3] for step in chain.steps if step[0] == "flop"}
    if not chain.flops:
        raise TraceError(f"chain {index}: holds no flop")
    return chain


def trace_module(design, name, scan_in, scan_out, sub_chains):
    view = design.view(name)
    module = view.module
    if scan_in not in module.ports or scan_out not in module.ports:
        raise TraceError(f"{name} has no {scan_in} or {scan_out} port")
    widths = {len(module.bits_of(scan_in)), len(module.bits_of(scan_out))}
    if len(widths) != 1:
        raise TraceError(f"{name}: {scan_in} and {scan_out} differ in width")
    chains = [trace_chain(view, index, scan_in, scan_out, sub_chains) for index in range(widths.pop())]
    owners = {}
    for chain in chains:
        for step in chain.flops:
            if step[1] in owners:
                raise TraceError(f"flop {plain(step[1])} is in chains {owners[step[1]]} and {chain.index}")
            owners[step[1]] = chain.index
    return chains


def parse_clock_map(text, count):
    expected = {}
    for item in text.split(","):
        span, _, clock = item.partition(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected[index] = clock
    if sorted(expected) != list(range(count)):
        raise TraceError(f"clock map {text!r} does not name each of the {count} chains once")
    return expected


def hold_fill(chains, pattern):
    """Two sets of constant scan_in levels, each holding some of the flops matching pattern at 1.

    A constant level on scan_in leaves every flop of the chain at a fixed value while it shifts. Two
    such flops an odd number of inversions apart cannot both be held at 1, so the second set holds
    the ones that the first cannot. Every matching flop is held in at least one set.
    """
    fill = ([0] * len(chains), [0] * len(chains))
    held = []
    for chain in chains:
        levels = []
        inversions = 0
        for kind, name, inversion, _ in chain.steps:
            if kind == "flop" and re.search(pattern, name):
                levels.append((name, 1 ^ (inversions % 2)))
            inversions += inversion
        wanted = {level for _, level in levels}
        if not wanted:
            continue
        first = 1 if 1 in wanted else 0
        second = 0 if 0 in wanted else 1
        fill[0][chain.index] = first
        fill[1][chain.index] = second
        for name, level in levels:
            held.append((chain.index, name, int(level == first), int(level == second)))
    return fill, held


def escaped(name):
    return (name if name.startswith("\\") else "\\" + name) + " "


def bit_list(values):
    return ", ".join(str(value) for value in values)


def write_package(path, level, chains, partition_chains, fill, held):
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from the {level} netlist\n\n")
        handle.write("package netsim_chains_pkg;\n\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int PARTITION_CHAINS = {partition_chains};\n")
        handle.write(f"  localparam int MAX_LENGTH = {max(len(chain.flops) for chain in chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{bit_list(len(chain.flops) for chain in chains)}}};\n")
        handle.write(f"  localparam bit PARITY [CHAINS] = '{{{bit_list(chain.parity for chain in chains)}}};\n\n")
        handle.write(f"  localparam int HELD = {max(len(held), 1)};\n")
        handle.write(f"  localparam bit FILL_FIRST [CHAINS] = '{{{bit_list(fill[0])}}};\n")
        handle.write(f"  localparam bit FILL_SECOND [CHAINS] = '{{{bit_list(fill[1])}}};\n")
        handle.write(f"  localparam bit HELD_FIRST [HELD] = '{{{bit_list([item[2] for item in held] or [0])}}};\n")
        handle.write(f"  localparam bit HELD_SECOND [HELD] = '{{{bit_list([item[3] for item in held] or [0])}}};\n\n")
        handle.write("endpackage\n")


def write_probes(path, scope, held):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py: state of each held flop (1 when QN is 0)\n\n")
        handle.write("logic [netsim_chains_pkg::HELD-1:0] held_state;\n")
        handle.write("string held_name [netsim_chains_pkg::HELD];\n\n")
        if not held:
            handle.write("assign held_state = '0;\n")
        for number, (chain, name, _, _) in enumerate(held):
            hierarchy = ".".join(escaped(part) for part in name.split("/"))
            handle.write(f"assign held_state[{number}] = !{scope}.{hierarchy}.QN;\n")
        handle.write("\ninitial begin\n")
        for number, (chain, name, _, _) in enumerate(held):
            handle.write(f"  held_name[{number}] = \"{name.lstrip(chr(92))} (chain {chain})\";\n")
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, the partition's before the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="hardened module whose chains pass through the top")
    parser.add_argument("--models", nargs="*", default=[], help="cell model files, for pin directions")
    parser.add_argument("--clocks", required=True, help="expected clock per chain, as 0-24:clk,25:hclk")
    parser.add_argument("--hold-one", help="regular expression of flops to hold at 1 while shifting")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--package")
    parser.add_argument("--probes")
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        design = Design(read_netlists(args.netlists), read_cell_directions(args.models))
        if args.top not in design.modules:
            raise TraceError(f"no module {args.top} in {' '.join(args.netlists)}")
        sub_chains = {}
        partition_chains = 0
        if args.partition:
            sub_chains[args.partition] = trace_module(design, args.partition, "scan_in", "scan_out", {})
            partition_chains = sum(1 for instance in design.modules[args.top].instances
                                   if instance.cell == args.partition) * len(sub_chains[args.partition])
        chains = trace_module(design, args.top, "scan_in", "scan_out", sub_chains)
        expected = parse_clock_map(args.clocks, len(chains))
        for chain in chains:
            if chain.clocks != {expected[chain.index]}:
                raise TraceError(f"chain {chain.index}: clocked by {sorted(chain.clocks)}, "
                                 f"expected {expected[chain.index]}")
        fill, held = hold_fill(chains, args.hold_one) if args.hold_one else (([0] * len(chains),) * 2, [])
        if args.hold_one and not held:
            raise TraceError(f"no chain flop matches {args.hold_one}")
    except (TraceError, KeyError, ValueError, OSError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'buffers':>7} {'gates':>5} {'inverting':>9} {'clock':>6}")
    for chain in chains:
        count = {kind: sum(1 for step in chain.steps if step[0] == kind) for kind in ("inverter", "buffer")}
        print(f"{chain.index:>5} {len(chain.flops):>6} {count['inverter']:>9} {count['buffer']:>7} "
              f"{len(chain.gates):>5} {'yes' if chain.parity else 'no':>9} {expected[chain.index]:>6}")
    print(f"{len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops")
    for chain, name, first, second in held:
        sets = " and ".join(label for label, used in (("first", first), ("second", second)) if used)
        print(f"held at 1: {name.lstrip(chr(92))} (chain {chain}, {sets} set)")

    if args.package:
        write_package(args.package, args.top, chains, partition_chains, fill, held)
    if args.probes:
        write_probes(args.probes, args.scope, held)
    if args.json:
        summary = [{"chain": chain.index, "flops": len(chain.flops), "parity": chain.parity,
                    "clock": expected[chain.index],
                    "gates": [{"instance": gate[0], "cell": gate[1], "chain_pin": gate[2], "side": gate[3]}
                              for gate in chain.gates]} for chain in chains]
        with open(args.json, "w") as handle:
            json.dump({"top": args.top, "chains": summary, "held": held, "fill": fill}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
