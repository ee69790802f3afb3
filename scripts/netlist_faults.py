#!/usr/bin/env python3
"""Copy of a netlist with one pin tied to 0, for the runs that must fail."""

import argparse
import re
import sys

import scan_chains
from scan_chains import Design, TraceError, port_root, read_cell_directions, read_netlists, through_repeaters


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


FAULTS = {"clamp-test-mode": clamp_test_mode, "clock-gate-enable": clock_gate_enable, "scan-link": scan_link}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlists", nargs="+", help="netlists read for the trace; the last one is copied")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--flop", type=int, default=10)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        design = Design(read_netlists(args.netlists), read_cell_directions(args.models))
        module, instance, pin = FAULTS[args.fault](design, args)
        with open(args.netlists[-1]) as handle:
            text = handle.read()
        text, old = tie_pin(text, instance, pin)
    except (TraceError, KeyError, IndexError, OSError) as error:
        print(f"netlist_faults: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"// Fault copy written by scripts/netlist_faults.py: {module} {instance.lstrip(chr(92))}"
                     f" pin {pin} tied to 0 (was {old})\n")
        handle.write(text)
    print(f"{args.fault}: {instance.lstrip(chr(92))} pin {pin} tied to 0 (was {old}) in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
