#!/usr/bin/env python3
"""Hold every partition output of the top's placed or final DEF to its isolation clamp: the net
from the pin reaches one input of one AND2 gate and nothing else, and that gate stands beside the
pin. While VDD_IBC is off the partition outputs float; only the clamp may read them."""

import argparse
import fnmatch
import math
import os
import re
import sys

CLAMP_MASTERS = "AND2x*"
# Inputs of the kit's AND2 cells, for a clamp whose cell LEF is not given
CLAMP_INPUTS = ("A", "B")
# The project's partition master: an instance of it without a LEF can never pass
PARTITION_MASTER = "ibc_window"
MAX_DISTANCE = 10.0
MAX_LINES = 20

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")


class Unreadable(Exception):
    pass


def orient_point(x, y, width, height, orient):
    """A point of a macro of the given size, after the DEF orientation, with the placed box's
    lower-left corner at the origin (as OpenDB places it: E is R270, FE is MYR90, FW is MXR90)."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (height - y, width - x), "FW": (y, x),
    }[orient]


def natural(name):
    """Sort key that puts bus bits in numeric order."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_lef(paths):
    """Class, size and origin of each macro, and each pin's direction and the first rectangle of
    its first port, in microns."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        port = False
        obs = False
        layer = None
        known = False
        for number, line in enumerate(open(path, errors="replace"), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            try:
                if macro is None:
                    known = known or key in ("MACRO", "LAYER", "SITE")
                    if key == "MACRO" and len(words) >= 2:
                        macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0),
                                 "pins": {}, "file": path}
                        macros[words[1]] = macro
                elif pin is not None:
                    if key == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                    elif key == "END" and len(words) == 1:
                        port = False
                    elif key == "DIRECTION" and len(words) >= 2:
                        pin["direction"] = words[1].rstrip(";")
                    elif key == "PORT":
                        port = True
                    elif port and key == "LAYER" and len(words) >= 2:
                        layer = words[1].rstrip(";")
                    elif port and key == "RECT" and pin["rect"] is None:
                        values = words[3:] if words[1] == "MASK" else words[1:]
                        pin["rect"] = tuple(float(value) for value in values[:4])
                        pin["layer"] = layer
                        if len(pin["rect"]) != 4:
                            raise ValueError("a RECT needs four numbers")
                elif obs:
                    if key == "END" and len(words) == 1:
                        obs = False
                elif key == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": None, "rect": None, "layer": None}
                    macro["pins"][words[1]] = pin
                    port = False
                elif key == "OBS":
                    obs = True
                elif key == "CLASS" and len(words) >= 2:
                    macro["class"] = words[1].rstrip(";")
                elif key == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError("SIZE needs a width BY a height")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN" and len(words) >= 3:
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "END" and words[1:2] == [macro["name"]]:
                    macro = None
            except (ValueError, IndexError) as error:
                raise Unreadable(f"{path} line {number}: {error}: {line.strip()}")
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro['name']} has no END")
        if not known:
            raise Unreadable(f"{path}: no MACRO, LAYER or SITE in it, so it is no LEF")
    return macros


def connections(words, start):
    """The (component, pin) pairs of a net statement from words[start], up to its first '+' or ';',
    and whether that end was reached."""
    found = []
    index = start
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return found, True
        if word == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            if len(inside) < 2:
                raise ValueError(f"connection '( {' '.join(inside)} )' has no pin")
            found.append((inside[0].replace("\\", ""), inside[1].replace("\\", "")))
            index = close + 1
            continue
        if word != "MUSTJOIN":
            raise ValueError(f"cannot read '{word}' among the connections")
        index += 1
    return found, False


def read_def(path, partition_outputs):
    """Units, components and the nets that touch a partition output, given the output pin names
    of each partition master. A net is kept whole, with its connections in order, when one of them
    is a partition output, or a '*' wildcard on a pin of that name."""
    design = {"components": {}, "nets": {}, "partition_pins": {}, "wildcards": {}, "ports": {}, "sections": set()}
    all_outputs = set().union(*partition_outputs.values())
    components = design["components"]
    section = None
    statement = ""
    net = None
    wiring = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        try:
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                    section = stripped.split()[0]
                    design["sections"].add(section)
                    if section != "COMPONENTS" and "COMPONENTS" not in design["sections"]:
                        raise ValueError(f"{section} before COMPONENTS")
                continue
            if stripped == "END " + section:
                if statement.strip():
                    raise ValueError(f"a statement of {section} is not closed before its END")
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text, statement = statement, ""
                words = text.replace("(", " ( ").replace(")", " ) ").split()
                if not words or words[0] != "-":
                    if words:
                        raise ValueError("a component must start with '-'")
                    continue
                if len(words) < 4:
                    raise ValueError("a component needs a name and a master")
                name = words[1].replace("\\", "")
                place = None
                for index, word in enumerate(words[:-6]):
                    if word == "+" and words[index + 1] in PLACEMENTS:
                        if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                            raise ValueError("cannot read the placement")
                        place = (words[index + 1], int(words[index + 3]), int(words[index + 4]), words[index + 6])
                components[name] = (words[2], place)
                continue
            if section == "PINS":
                # A top-level pin on a net, whether or not the net lists it as ( PIN name )
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words, statement = statement.split(), ""
                if words and words[0] == "-" and "NET" in words[:-1]:
                    net_name = words[words.index("NET") + 1].replace("\\", "")
                    design["ports"].setdefault(net_name, []).append(words[1].replace("\\", ""))
                continue
            # NETS and SPECIALNETS: the connections come before the first '+'; skip the wiring
            if wiring:
                if stripped.endswith(";"):
                    wiring = False
                continue
            words = stripped.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "-":
                if len(words) < 2:
                    raise ValueError("a net needs a name")
                net = {"name": words[1].replace("\\", ""), "pins": []}
                found, ended = connections(words, 2)
            elif net is None:
                raise ValueError("a net must start with '-'")
            else:
                found, ended = connections(words, 0)
            net["pins"].extend(found)
            if ended:
                wiring = not stripped.endswith(";")
                keep = False
                for component, pin in net["pins"]:
                    if component == "*":
                        outputs = all_outputs
                    else:
                        outputs = partition_outputs.get(components.get(component, ("",))[0], ())
                    if pin not in outputs:
                        continue
                    keep = True
                    listed = design["wildcards" if component == "*" else "partition_pins"].setdefault(
                        pin if component == "*" else (component, pin), [])
                    if net["name"] not in listed:
                        listed.append(net["name"])
                if keep:
                    kept = design["nets"].setdefault(net["name"], {})
                    kept.update(dict.fromkeys(net["pins"]))
                net = None
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path} line {number}: {error}: {stripped[:120]}")
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")
    return design


def check(design, macros, max_distance):
    """Faults as (kind, text), and the summary of the partition outputs."""
    faults = []
    dbu = design["dbu"]
    components = design["components"]
    blocks = {name for name, macro in macros.items() if macro["class"] == "BLOCK"}
    partitions = sorted(name for name, (master, _) in components.items() if master in blocks)
    unknown = sorted(name for name, (master, _) in components.items()
                     if master == PARTITION_MASTER and master not in blocks)
    for name in unknown:
        faults.append(("partitions without a LEF", f"{name} is an instance of {PARTITION_MASTER}, "
                       "which no LEF defines as a CLASS BLOCK macro"))

    outputs = 0
    largest = None
    clamp_of = {}
    measured_centres = True
    for name in partitions:
        master, place = components[name]
        macro = macros[master]
        pins = sorted((pin for pin in macro["pins"].values() if pin["direction"] == "OUTPUT"),
                      key=lambda pin: natural(pin["name"]))
        if place is None:
            faults.append(("unplaced partitions", f"partition {name} is not placed"))
            continue
        if macro["size"] is None:
            faults.append(("partitions without a size", f"the LEF of {master} gives no SIZE"))
            continue
        _, x, y, orient = place
        for pin in pins:
            outputs += 1
            label = f"{name}/{pin['name']}"
            if pin["rect"] is None:
                faults.append(("pins without a shape", f"{label} has no RECT in the LEF of {master}"))
                continue
            centre = ((pin["rect"][0] + pin["rect"][2]) / 2 + macro["origin"][0],
                      (pin["rect"][1] + pin["rect"][3]) / 2 + macro["origin"][1])
            turned = orient_point(*centre, *macro["size"], orient)
            location = (x / dbu + turned[0], y / dbu + turned[1])

            nets = list(design["partition_pins"].get((name, pin["name"]), []))
            nets += [net for net in design["wildcards"].get(pin["name"], []) if net not in nets]
            if not nets:
                faults.append(("unconnected outputs", f"{label} is not connected"))
                continue
            if len(nets) > 1:
                faults.append(("outputs on several nets", f"{label} is on {len(nets)} nets: {', '.join(sorted(nets))}"))
                continue
            net = nets[0]
            pairs = list(design["nets"][net])
            if any(component == "*" for component, _ in pairs):
                faults.append(("outputs on wildcard nets", f"{label} is on net {net}, which joins a pin of every component"))
                continue
            ports = [pin_name for component, pin_name in pairs if component == "PIN"]
            ports += [port for port in design["ports"].get(net, []) if port not in ports]
            loads = [pair for pair in pairs if pair != (name, pin["name"]) and pair[0] != "PIN"]
            if ports:
                faults.append(("outputs reaching a top-level pin", f"{label} reaches top-level pin {', '.join(ports)} on net {net}"))
            if len(loads) != 1:
                listed = ", ".join(f"{component}/{load_pin}" for component, load_pin in loads[:4])
                more = ", ..." if len(loads) > 4 else ""
                faults.append(("outputs with other than one load", f"{label} has {len(loads)} loads on net {net}"
                               + (f" ({listed}{more})" if loads else "") + ", where only its clamp may read it"))
                continue
            clamp, clamp_pin = loads[0]
            if clamp not in components:
                faults.append(("loads that are no component", f"{label} reaches {clamp}/{clamp_pin}, which is no component"))
                continue
            clamp_master, clamp_place = components[clamp]
            if not fnmatch.fnmatchcase(clamp_master, CLAMP_MASTERS):
                faults.append(("outputs read by no AND2 clamp", f"{label} reaches {clamp} ({clamp_master}), which is no {CLAMP_MASTERS} clamp"))
                continue
            if clamp_master in macros:
                known = macros[clamp_master]["pins"].get(clamp_pin)
                is_input = known is not None and known["direction"] == "INPUT"
            else:
                is_input = clamp_pin in CLAMP_INPUTS
            if not is_input:
                faults.append(("outputs on a clamp pin that is no input", f"{label} reaches {clamp}/{clamp_pin} ({clamp_master}), which is not an input"))
                continue
            clamp_of.setdefault(clamp, []).append(label)
            if clamp_place is None:
                faults.append(("unplaced clamps", f"clamp {clamp} of {label} is not placed"))
                continue
            _, clamp_x, clamp_y, clamp_orient = clamp_place
            here = [clamp_x / dbu, clamp_y / dbu]
            size = macros.get(clamp_master, {}).get("size")
            if size:
                width, height = size if clamp_orient in ("N", "S", "FN", "FS") else size[::-1]
                here = [here[0] + width / 2, here[1] + height / 2]
            else:
                measured_centres = False
            distance = math.hypot(here[0] - location[0], here[1] - location[1])
            if largest is None or distance > largest[0]:
                largest = (distance, label, clamp)
            if distance > max_distance:
                faults.append(("clamps too far from their pin", f"clamp {clamp} is {distance:.3f} um from {label} at "
                               f"({location[0]:.3f}, {location[1]:.3f}), over {max_distance} um"))
    for clamp, labels in sorted(clamp_of.items()):
        if len(labels) > 1:
            faults.append(("clamps read by several outputs", f"clamp {clamp} reads {len(labels)} partition outputs: {', '.join(labels)}"))
    if outputs == 0:
        faults.append(("partitionless layouts", "no partition outputs found (no component of a LEF CLASS BLOCK macro with OUTPUT pins)"))
    summary = {"partitions": partitions, "masters": sorted({components[name][0] for name in partitions}),
               "outputs": outputs, "largest": largest, "centres": measured_centres}
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF of the top")
    parser.add_argument("--lef", action="extend", nargs="+", required=True,
                        help="LEF of the partition (CLASS BLOCK), and optionally of the standard cells, so that "
                             "clamps are measured from their centres")
    parser.add_argument("--partitions", type=int,
                        help="number of partitions that the layout must hold; any other count fails")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE,
                        help=f"largest distance from a partition output pin to its clamp, in um (default {MAX_DISTANCE})")
    arguments = parser.parse_args()
    if not arguments.max_distance > 0:
        print(f"FAIL --max-distance must be positive, not {arguments.max_distance}")
        return 1

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    try:
        macros = read_lef(arguments.lef)
        outputs = {name: {pin for pin, shape in macro["pins"].items() if shape["direction"] == "OUTPUT"}
                   for name, macro in macros.items() if macro["class"] == "BLOCK"}
        design = read_def(arguments.def_file, outputs)
    except Unreadable as error:
        print(f"FAIL cannot read {error}")
        return 1
    if not design.get("dbu"):
        print(f"FAIL {arguments.def_file} has no UNITS DISTANCE MICRONS")
        return 1
    if "COMPONENTS" not in design["sections"]:
        print(f"FAIL {arguments.def_file} has no COMPONENTS")
        return 1

    faults, summary = check(design, macros, arguments.max_distance)
    if arguments.partitions is not None and len(summary["partitions"]) != arguments.partitions:
        faults.insert(0, ("wrong partition counts", f"the layout holds {len(summary['partitions'])} partitions "
                          f"of the given LEFs, not {arguments.partitions}"))
    for _, text in faults[:MAX_LINES]:
        print(f"FAIL {text}")
    if len(faults) > MAX_LINES:
        kinds = {}
        for kind, _ in faults[MAX_LINES:]:
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"FAIL {len(faults) - MAX_LINES} more faults: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])))
    partitions = summary["partitions"]
    if partitions:
        print(f"partitions: {len(partitions)} of {', '.join(summary['masters'])}: {', '.join(partitions)}")
    else:
        print("partitions: none")
    largest = summary["largest"]
    reach = (f"{largest[0]:.3f} um ({largest[1]} to {largest[2]}, measured to the clamp's "
             f"{'centre' if summary['centres'] else 'origin'})" if largest else "none measured")
    print(f"clamps: {summary['outputs']} partition outputs checked, largest pin-to-clamp distance {reach}, "
          f"limit {arguments.max_distance} um; {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    if faults:
        print("clamp check: fail")
        return 1
    print("clamp check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
