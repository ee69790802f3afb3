#!/usr/bin/env python3
"""Pin order of one level, read from its DEF: each signal pin's edge, layer and place on that edge."""

import argparse
import os
import re
import sys

EDGES = ("north", "east", "south", "west")

# DEF orientations as maps of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

SUPPLY_USES = ("POWER", "GROUND")


def read_header_and_pins(path):
    """Units, outline and the statements of the PINS section."""
    units = None
    outline = None
    statements = []
    in_pins = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not in_pins:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    outline = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif re.match(r"^PINS\s+\d+\s*;", stripped):
                    in_pins = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                statements.append(statement.strip())
                statement = ""
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    if outline is None:
        raise ValueError(f"{path}: no DIEAREA")
    if len(outline) != 4:
        raise ValueError(f"{path}: the outline is not a rectangle ({len(outline) // 2} points)")
    if not in_pins:
        raise ValueError(f"{path}: no PINS section")
    x1, y1, x2, y2 = outline
    return units, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), statements


def parse_pin(statement):
    """Name, direction, use and the ports of one pin, each port as its shapes and placement."""
    words = statement.replace("(", " ( ").replace(")", " ) ").rstrip(";").split()
    pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword == "DIRECTION":
            pin["direction"] = words[index + 2].lower()
            index += 3
        elif keyword == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index + 2]
            index += 3
            points = []
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                else:
                    index += 1
            port["shapes"].append((layer, points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            port["place"] = (x, y, orientation)
            index += 7
        else:
            index += 2
    return pin


def port_box(port):
    """Box of a placed port's shapes in design coordinates."""
    x, y, orientation = port["place"]
    turn = ORIENTATIONS.get(orientation)
    if turn is None:
        raise ValueError(f"unknown orientation {orientation}")
    xs = []
    ys = []
    for _, points in port["shapes"]:
        for px, py in points:
            dx, dy = turn(px, py)
            xs.append(x + dx)
            ys.append(y + dy)
    return min(xs), min(ys), max(xs), max(ys)


def edges_touched(box, outline):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    touched = []
    if y2 == top:
        touched.append("north")
    if x2 == right:
        touched.append("east")
    if y1 == bottom:
        touched.append("south")
    if x1 == left:
        touched.append("west")
    return touched


def pin_order(path):
    units, outline, statements = read_header_and_pins(path)
    rows = []
    supplies = []
    faults = []
    for statement in statements:
        if not statement.startswith("-"):
            continue
        pin = parse_pin(statement)
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin["name"])
            continue
        if not pin["ports"]:
            faults.append(f"{pin['name']}: no shape and no placement")
            continue
        for number, port in enumerate(pin["ports"]):
            label = pin["name"] if len(pin["ports"]) == 1 else f"{pin['name']} (port {number + 1})"
            if port["place"] is None:
                faults.append(f"{label}: not placed")
                continue
            if not port["shapes"]:
                faults.append(f"{label}: placed with no shape")
                continue
            box = port_box(port)
            touched = edges_touched(box, outline)
            if not touched:
                faults.append(f"{label}: off every edge, at ({box[0] / units:.3f}, {box[1] / units:.3f}) to "
                              f"({box[2] / units:.3f}, {box[3] / units:.3f}) um")
                continue
            if len(touched) > 1:
                faults.append(f"{label}: on a corner ({' and '.join(touched)})")
                continue
            edge = touched[0]
            if edge in ("north", "south"):
                position = (box[0] + box[2]) / 2 - outline[0]
            else:
                position = (box[1] + box[3]) / 2 - outline[1]
            layers = "/".join(sorted({layer for layer, _ in port["shapes"]}))
            rows.append({"pin": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layers,
                         "position": position / units})
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["position"], row["pin"]))
        for order, row in enumerate(on_edge, start=1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return units, outline, rows, supplies, faults


def write_csv(path, source, units, outline, rows):
    left, bottom, right, top = (value / units for value in outline)
    temporary = path + ".part"
    with open(temporary, "w") as stream:
        stream.write(f"# Generated by scripts/pin_order.py from {os.path.basename(source)}. Do not edit.\n")
        stream.write(f"# outline_um: {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")
        stream.write("# Positions are pin centres from the outline's south-west corner. Order counts west to east\n")
        stream.write("# on the north and south edges and south to north on the east and west edges.\n")
        stream.write("pin,direction,edge,layer,position_um,order\n")
        for row in rows:
            stream.write(f"{row['pin']},{row['direction']},{row['edge']},{row['layer']},{row['position']:.3f},{row['order']}\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF of the level")
    parser.add_argument("-o", "--output", required=True, help="CSV to write")
    arguments = parser.parse_args()

    try:
        units, outline, rows, supplies, faults = pin_order(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1

    # A pin that cannot be ordered fails the whole level, and no CSV is left behind.
    if faults:
        for fault in faults:
            print(f"pin_order: {fault}", file=sys.stderr)
        print(f"pin_order: {arguments.def_file}: pins without a place on an edge: {len(faults)}", file=sys.stderr)
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 1
    if not rows:
        print(f"pin_order: {arguments.def_file} has no signal pin", file=sys.stderr)
        return 1

    write_csv(arguments.output, arguments.def_file, units, outline, rows)
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    left, bottom, right, top = (value / units for value in outline)
    print(f"pin_order: {len(rows)} pins ({counts}) on {right - left:.3f} x {top - bottom:.3f} um, "
          f"written to {arguments.output}")
    if supplies:
        print(f"pin_order: supply pins {' '.join(supplies)} cover the area and are left out of the order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
