#!/usr/bin/env python3
"""Copy of a netlist with pins tied to constants, for the runs that must fail."""

import argparse
import re
import sys

import scan_chains
from scan_chains import (Design, TraceError, kind_of, port_root, read_cell_directions, read_netlists,
                         through_repeaters)


def tie_pin(text, instance, pin, value="1'b0"):
    """Replace the connection of one pin of one instance in the netlist text."""
    name = re.escape(instance)
    header = re.search(r"(?m)^\s*\S+\s+" + name + r"\s*\(", text)
    if not header:
        raise TraceError(f"instance {instance} not found in the netlist text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    connection = re.compile(r"\.(" + re.escape(pin) + r")\s*\(\s*([^()]*?)\s*\)")
    found = connection.search(body)
    if not found:
        raise TraceError(f"{instance} has no connection of pin {pin}")
    new_body = body[:found.start()] + f".{pin}({value})" + body[found.end():]
    return text[:header.end()] + new_body + text[end:], found.group(2)


def clamp_test_mode(design, args):
    """The test_mode input of the gate that enables one partition chain's clamp."""
    sub_chains = {args.partition: scan_chains.trace_module(design, args.partition, "scan_in", "scan_out", {})}
    chains = scan_chains.trace_module(design, args.top, "scan_in", "scan_out", sub_chains)
    chain = chains[args.chain]
    if not chain.gates:
        raise TraceError(f"chain {args.chain} passes no clamp gate")
    view = design.view(args.top)
    _, _, _, side_nets = chain.gates[0]
    source, _, _ = through_repeaters(view, side_nets[0])
    if source[0] != "pin":
        raise TraceError(f"the clamp enable of chain {args.chain} comes from {source}")
    gate = view.instances[source[1]]
    for pin, (direction, _) in design.pins(gate.cell).items():
        if direction == "input" and port_root(view, view.pin_net(gate, pin))[0] == "test_mode":
            return args.top, gate.name, pin
    raise TraceError(f"{gate.cell} {gate.name} enabling the clamp of chain {args.chain} takes no test_mode")


def clock_gate_enable(design, args):
    """SE of the clock gate that clocks one flop of a chain."""
    chains = scan_chains.trace_module(design, args.top, "scan_in", "scan_out", {})
    flop = chains[args.chain].flops[args.flop][1]
    view = design.view(args.top)
    net = view.pin_net(view.instances[flop], "CLK")
    source, _, _ = through_repeaters(view, net)
    if source[0] != "pin" or scan_chains.kind_of(view.instances[source[1]].cell) != "clock_gate":
        raise TraceError(f"the clock of {flop} comes from no clock gate ({source})")
    return args.top, source[1], "SE"


def scan_link(design, args):
    """SI of one flop of a chain."""
    chains = scan_chains.trace_module(design, args.top, "scan_in", "scan_out", {})
    return args.top, chains[args.chain].flops[args.flop][1], "SI"


def open_wr_done_clamp(design, args):
    """The clamp of one partition's wr_done held open, and the top's count of that wr_done not
    qualified by the partition clock. The top ignores a stopped partition's outputs, so both are
    needed for an unknown from an unpowered partition to reach an always-on flop."""
    view = design.view(args.top)
    partition = view.instances.get(args.instance)
    if partition is None:
        raise TraceError(f"{args.top} has no instance {args.instance}")
    wr_done = view.root(view.pin_net(partition, "wr_done"))
    loads = []
    for instance in view.instances.values():
        pins = design.pins(instance.cell)
        for pin, net in instance.bits.items():
            if pins.get(pin, ("", None))[0] == "input" and view.root(net) == wr_done:
                loads.append((instance, pin))
    if len(loads) != 1 or kind_of(loads[0][0].cell) != "gate":
        raise TraceError(f"{args.instance}.wr_done should have its clamp alone as load, has {len(loads)}")
    clamp, wr_done_pin = loads[0]
    enable = [pin for pin, (direction, _) in design.pins(clamp.cell).items()
              if direction == "input" and pin != wr_done_pin]
    if len(enable) != 1:
        raise TraceError(f"clamp {clamp.name} ({clamp.cell}) has {len(enable) + 1} inputs, expected 2")
    qualifier = [name for name in view.instances if "part_clocked" in name]
    if len(qualifier) != 1 or kind_of(view.instances[qualifier[0]].cell) != "flop":
        raise TraceError(f"expected one part_clocked flop, found {qualifier}")
    return [(args.top, clamp.name, enable[0], "1'b1"), (args.top, qualifier[0], "D", "1'b1")]


FAULTS = {"clamp-test-mode": clamp_test_mode, "clock-gate-enable": clock_gate_enable, "scan-link": scan_link,
          "open-wr-done-clamp": open_wr_done_clamp}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlists", nargs="+", help="netlists read for the trace; the last one is copied")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--flop", type=int, default=10)
    parser.add_argument("--instance", default="u_window0")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        design = Design(read_netlists(args.netlists), read_cell_directions(args.models))
        ties = FAULTS[args.fault](design, args)
        if isinstance(ties, tuple):
            ties = [ties + ("1'b0",)]
        with open(args.netlists[-1]) as handle:
            text = handle.read()
        notes = []
        for module, instance, pin, value in ties:
            text, old = tie_pin(text, instance, pin, value)
            notes.append(f"{module} {instance.lstrip(chr(92))} pin {pin} tied to {value} (was {old})")
    except (TraceError, KeyError, IndexError, OSError) as error:
        print(f"netlist_faults: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        for note in notes:
            handle.write(f"// Fault copy written by scripts/netlist_faults.py: {note}\n")
        handle.write(text)
    print(f"{args.fault}: {'; '.join(notes)} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
