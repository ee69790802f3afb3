#!/usr/bin/env python3
"""Hold the top's placed or routed DEF to its floorplan: outline, partitions and channels, the
monitor keep-out, pin edges, the outbound SRAMs and the routing layers."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402

ASPECT = 1.2
ASPECT_TOLERANCE = 0.005
CHANNEL_LIMIT = 12.0
KEEPOUT_SIZE = 25.0
TOLERANCE = 0.01

PARTITION_MASTER = "ibc_window"
SRAM_MASTER = "fakeram_256x128"

# Place of each copy: die half north or south, west or east, and its DEF orientation
PARTITIONS = {
    "u_window0": ("north", "west", "N"),
    "u_window1": ("south", "west", "FS"),
    "u_window2": ("south", "east", "S"),
    "u_window3": ("north", "east", "FN"),
}

# The outbound pair, in the order of its instance names, and the DEF orientation of each
SRAM_ORIENTATIONS = ("N", "FN")
# The SRAMs stand on the site grid and the partitions on the track grid, up to 40 nm apart
SRAM_END_TOLERANCE = 0.1

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
               "M8", "V8", "M9", "V9", "Pad"]
SIGNAL_WIRE_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
# Signal vias may land on the cells' M1 pins, but never reach M8.
SIGNAL_VIA_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"}
KEEPOUT_CEILING = LAYER_ORDER.index("M8")
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def orient_box(box, orient):
    """A box relative to an origin, turned by a DEF orientation."""
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
        "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x, y) for x, y in ((x1, y1), (x2, y2))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def read_technology(paths):
    """Default width of each routing layer and the shapes of each LEF via, in microns."""
    widths = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        via_layer = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2 and via is None:
                layer = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via and words[0] == "RECT" and len(words) >= 5:
                vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
            elif via and words[:2] == ["END", via]:
                via = None
    return widths, vias


def rule_via(words):
    """Shapes (dbu) of a DEF via given by a via rule."""
    def numbers(key, count):
        if key not in words:
            return None
        start = words.index(key) + 1
        return [int(value) for value in words[start:start + count]]
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) or [1, 1]
    origin = numbers("ORIGIN", 2) or [0, 0]
    offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(cut, (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y))]
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                               x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


def point(values, last):
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return x, y


def numbers_after(words, index, count):
    """The first count numbers from words[index] on, skipping parentheses."""
    found = []
    while len(found) < count and index < len(words):
        if words[index] not in ("(", ")"):
            found.append(int(words[index]))
        index += 1
    if index < len(words) and words[index] == ")":
        index += 1
    return found, index


def route_shapes(words, start, context, faults, net):
    """Every wire, via landing and patch of a net's wiring, as (kind, layer, box in dbu)."""
    widths, vias, special = context["widths"], context["vias"], context["special"]
    shapes = []
    index = start
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in ROUTE_STARTS:
                word = "NEW"
                index += 1
            elif key in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            elif key == "RECT" and special:
                rect_layer = words[index + 2]
                box, index = numbers_after(words, index + 3, 4)
                shapes.append(("patch", rect_layer, tuple(box)))
                continue
            elif key == "POLYGON" and special:
                polygon_layer = words[index + 2]
                end = index + 3
                corners = []
                while end + 3 < len(words) and words[end] == "(":
                    corners.append((int(words[end + 1]), int(words[end + 2])))
                    end += 4
                shapes.append(("patch", polygon_layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                                        max(c[0] for c in corners), max(c[1] for c in corners))))
                index = end
                continue
            else:
                index += 2
                continue
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            width = 0
            if special and index < len(words) and words[index].isdigit():
                width = int(words[index])
                index += 1
            if not width:
                width = widths.get(layer, 0)
            last = None
            continue
        if word == "(":
            close = words.index(")", index)
            here = point(words[index + 1:close], last)
            if last is not None:
                half = width / 2
                shapes.append(("wire", layer, (min(last[0], here[0]) - half, min(last[1], here[1]) - half,
                                               max(last[0], here[0]) + half, max(last[1], here[1]) + half)))
            last = here
            index = close + 1
            continue
        if word == "RECT" and last is not None:
            box, index = numbers_after(words, index + 1, 4)
            shapes.append(("patch", layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
            continue
        if word == "VIRTUAL":
            close = words.index(")", index + 1)
            last = point(words[index + 2:close], last)
            index = close + 1
            continue
        if word in ("MASK", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER" or word in ORIENTATIONS:
            index += 1
            continue
        if word in vias and last is not None:
            columns = rows = 1
            step_x = step_y = 0
            if index + 7 < len(words) and words[index + 1] == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]), int(words[index + 7])
                index += 7
            reach_x = (columns - 1) * step_x
            reach_y = (rows - 1) * step_y
            for via_layer, box in vias[word]:
                shapes.append(("via", via_layer, (last[0] + box[0] + min(reach_x, 0), last[1] + box[1] + min(reach_y, 0),
                                                  last[0] + box[2] + max(reach_x, 0), last[1] + box[3] + max(reach_y, 0))))
            index += 1
            continue
        faults.append(f"net {net}: cannot read '{word}' in its wiring")
        index += 1
    return shapes


def read_def(path, widths, lef_vias):
    """Outline, components, pins and the wiring of every net, in dbu."""
    design = {"components": [], "pins": [], "nets": [], "special": [], "faults": []}
    vias = {}
    layer_widths = {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
                design["dbu"] = dbu
                vias = {name: [(layer, tuple(round(value * dbu) for value in box)) for layer, box in shapes]
                        for name, shapes in lef_vias.items()}
                layer_widths = {layer: round(value * dbu) for layer, value in widths.items()}
            elif stripped.startswith("DIEAREA"):
                design["die"] = [int(value) for value in re.findall(r"-?\d+", stripped)][:4]
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS)\b", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement, ""
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            component = {"name": words[1].replace("\\", ""), "master": words[2], "status": "UNPLACED"}
            for index, word in enumerate(words[:-6]):
                if word == "+" and words[index + 1] in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.update(status=words[index + 1], x=int(words[index + 3]), y=int(words[index + 4]),
                                     orient=words[index + 6])
            design["components"].append(component)
        elif section == "VIAS":
            if "VIARULE" in words:
                vias[words[1]] = rule_via(words)
            else:
                vias[words[1]] = []
                for index, word in enumerate(words):
                    if word == "RECT":
                        box, _ = numbers_after(words, index + 2, 4)
                        vias[words[1]].append((words[index + 1], tuple(box)))
        elif section == "PINS":
            pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words, "shapes": [],
                   "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
            pending = []
            for index, word in enumerate(words[:-1]):
                if word == "LAYER":
                    box, _ = numbers_after(words, words.index("(", index), 4)
                    pending.append((words[index + 1], tuple(box)))
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    for layer, box in pending:
                        turned = orient_box(box, orient)
                        pin["shapes"].append((layer, (x + turned[0], y + turned[1], x + turned[2], y + turned[3])))
                    pending = []
            design["pins"].append(pin)
        elif section in ("NETS", "SPECIALNETS"):
            special = section == "SPECIALNETS"
            keys = ROUTE_STARTS + (("RECT", "POLYGON") if special else ())
            starts = [index for index in range(len(words) - 1) if words[index] == "+" and words[index + 1] in keys]
            shapes = []
            if starts:
                context = {"widths": layer_widths, "vias": vias, "special": special}
                shapes = route_shapes(words, starts[0], context, design["faults"], words[1])
            net = {"name": words[1].replace("\\", ""), "shapes": shapes,
                   "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
            design["special" if special else "nets"].append(net)
    return design


def component_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = component["x"] / dbu
    bottom = component["y"] / dbu
    return (left, bottom, left + width, bottom + height)


def pin_rule(name, axi_west, axi_east, die):
    """Edge of a port and where along it the port must lie, as (edge, description, test of x and y).
    The places follow the top's pin order: chains 0 to 15 are the partitions', 16 to 24 the top's
    clk chains and 25 its hclk chain."""
    left, bottom, right, top = die
    middle_x = (left + right) / 2
    middle_y = (bottom + top) / 2
    base = re.sub(r"\[\d+\]$", "", name)
    index = re.search(r"\[(\d+)\]$", name)
    engine = re.match(r"^eng(\d)_", name)
    if engine:
        number = int(engine.group(1))
        edge = "west" if number in (0, 1) else "east"
        if number in (0, 3):
            return edge, "in its north half", lambda x, y: y > middle_y
        return edge, "in its south half", lambda x, y: y < middle_y
    if base.startswith("axi_"):
        return "north", "", lambda x, y: True
    if base.startswith("ahb_") or base in ("hclk", "hresetn"):
        return "north", "east of the AXI pins", lambda x, y: x > axi_east
    if base in ("clk", "rst_n", "scan_en", "test_mode"):
        return "north", "west of the AXI pins", lambda x, y: x < axi_west
    if base in ("scan_in", "scan_out") and index:
        chain = int(index.group(1))
        if chain == 25:
            return "north", "east of the AXI pins", lambda x, y: x > axi_east
        if 16 <= chain <= 24:
            return "north", "west of the AXI pins", lambda x, y: x < axi_west
        if chain < 16:
            partition = chain // 4
            edge = "north" if partition in (0, 3) else "south"
            if partition in (0, 1):
                return edge, "in its west half", lambda x, y: x < middle_x
            return edge, "in its east half", lambda x, y: x > middle_x
    return None, "", None


def check(design, sizes, routed):
    failures = list(design["faults"])
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    left, bottom, right, top = die
    width, height = right - left, top - bottom

    # Outline
    aspect = width / height
    print(f"die {width:.3f} x {height:.3f} um, {aspect:.4f}:1")
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        failures.append(f"outline is {aspect:.4f}:1, more than {100 * ASPECT_TOLERANCE:.1f}% from {ASPECT}:1")

    for component in design["components"]:
        if component["status"] == "UNPLACED":
            failures.append(f"component {component['name']} is not placed")
        elif component["master"] not in sizes:
            failures.append(f"no LEF size for {component['master']} ({component['name']})")
        else:
            component["box"] = component_box(component, sizes, dbu)
            box = component["box"]
            if box[0] < left - TOLERANCE or box[1] < bottom - TOLERANCE or \
                    box[2] > right + TOLERANCE or box[3] > top + TOLERANCE:
                failures.append(f"component {component['name']} reaches outside the die")
    placed = [component for component in design["components"] if "box" in component]

    # Partitions, 2x2
    partitions = {component["name"]: component for component in placed if component["master"] == PARTITION_MASTER}
    if set(partitions) != set(PARTITIONS):
        failures.append(f"partitions are {', '.join(sorted(partitions)) or 'none'}, not {', '.join(sorted(PARTITIONS))}")
    middle_x = (left + right) / 2
    middle_y = (bottom + top) / 2
    for name, (row, column, orient) in PARTITIONS.items():
        if name not in partitions:
            continue
        partition = partitions[name]
        box = partition["box"]
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if (row == "north") != (centre_y > middle_y) or (column == "west") != (centre_x < middle_x):
            failures.append(f"{name} is not in the {row}-{column} quarter")
        if partition["orient"] != orient:
            failures.append(f"{name} has orientation {partition['orient']}, not {orient}")
        if partition["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"{name} is {partition['status']}, not fixed")
    print(f"partitions: {len(partitions)} of {PARTITION_MASTER}")

    # Channels
    if set(partitions) == set(PARTITIONS):
        boxes = {name: partitions[name]["box"] for name in PARTITIONS}
        pairs = (("u_window0", "u_window1", 0), ("u_window3", "u_window2", 0),
                 ("u_window0", "u_window3", 1), ("u_window1", "u_window2", 1))
        for first, second, axis in pairs:
            for side in (axis, axis + 2):
                if abs(boxes[first][side] - boxes[second][side]) > TOLERANCE:
                    failures.append(f"{first} and {second} are not aligned, so the channel between them is not straight")
                    break
        west_edge = max(boxes["u_window0"][2], boxes["u_window1"][2])
        east_edge = min(boxes["u_window2"][0], boxes["u_window3"][0])
        south_edge = max(boxes["u_window1"][3], boxes["u_window2"][3])
        north_edge = min(boxes["u_window0"][1], boxes["u_window3"][1])
        outer = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
                 max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
        channels = {"vertical": (west_edge, outer[1], east_edge, outer[3]),
                    "horizontal": (outer[0], south_edge, outer[2], north_edge)}
        for name, box in channels.items():
            span = box[2] - box[0] if name == "vertical" else box[3] - box[1]
            print(f"{name} channel {span:.3f} um")
            if span <= 0:
                failures.append(f"the partitions meet or overlap across the {name} channel")
            elif span > CHANNEL_LIMIT + TOLERANCE:
                failures.append(f"the {name} channel is {span:.3f} um wide, over {CHANNEL_LIMIT} um")
            inside = [component for component in placed if component["master"] != PARTITION_MASTER
                      and overlaps(component["box"], box)]
            for component in inside[:10]:
                failures.append(f"{component['name']} ({component['master']}) lies in the {name} channel")
            if len(inside) > 10:
                failures.append(f"{len(inside) - 10} more cells lie in the {name} channel")

    # Monitor keep-out
    half = KEEPOUT_SIZE / 2
    keepout = (middle_x - half, bottom, middle_x + half, bottom + KEEPOUT_SIZE)
    inside = [component for component in placed if overlaps(component["box"], keepout)]
    for component in inside[:10]:
        failures.append(f"{component['name']} ({component['master']}) lies in the monitor keep-out")
    if len(inside) > 10:
        failures.append(f"{len(inside) - 10} more cells lie in the monitor keep-out")
    keepout_dbu = tuple(value * dbu for value in keepout)
    wired = [("pin", pin["name"], pin["shapes"]) for pin in design["pins"]]
    wired += [("supply net", net["name"], [shape[1:] for shape in net["shapes"]]) for net in design["special"]]
    if routed:
        wired += [("net", net["name"], [shape[1:] for shape in net["shapes"]]) for net in design["nets"]]
    found = 0
    for kind, name, shapes in wired:
        for layer, box in shapes:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) < KEEPOUT_CEILING and overlaps(box, keepout_dbu):
                found += 1
                if found <= 10:
                    failures.append(f"{kind} {name} has {layer} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) "
                                    f"in the monitor keep-out")
                break
    if found > 10:
        failures.append(f"{found - 10} more pins or nets have metal below M8 in the monitor keep-out")
    print(f"keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}): "
          f"{len(inside)} cells, {found} pins or nets below M8"
          f"{'' if routed else ' (signal nets not checked before routing)'}")

    # Pins
    signal_pins = [pin for pin in design["pins"] if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    axi = [pin for pin in signal_pins if pin["name"].startswith("axi_") and pin["shapes"]]
    axi_west = min((shape[1][0] / dbu for pin in axi for shape in pin["shapes"]), default=middle_x)
    axi_east = max((shape[1][2] / dbu for pin in axi for shape in pin["shapes"]), default=middle_x)
    if not axi:
        failures.append("no AXI pins are placed")
    sides = {}
    for pin in signal_pins:
        if not pin["shapes"]:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        edge, where, test = pin_rule(pin["name"], axi_west, axi_east, die)
        if edge is None:
            failures.append(f"pin {pin['name']} has no place in the floorplan")
            continue
        box = [min(shape[1][0] for shape in pin["shapes"]) / dbu, min(shape[1][1] for shape in pin["shapes"]) / dbu,
               max(shape[1][2] for shape in pin["shapes"]) / dbu, max(shape[1][3] for shape in pin["shapes"]) / dbu]
        if box[0] < left - TOLERANCE or box[1] < bottom - TOLERANCE or \
                box[2] > right + TOLERANCE or box[3] > top + TOLERANCE:
            failures.append(f"pin {pin['name']} reaches outside the die")
            continue
        on_edge = {"west": box[0] <= left + TOLERANCE, "east": box[2] >= right - TOLERANCE,
                   "south": box[1] <= bottom + TOLERANCE, "north": box[3] >= top - TOLERANCE}[edge]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if not on_edge:
            failures.append(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is not on the {edge} edge")
        elif not test(x, y):
            failures.append(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is on the {edge} edge but not {where}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {EDGE_LAYERS[edge]}:
            failures.append(f"pin {pin['name']} is on {', '.join(sorted(layers))}, not {EDGE_LAYERS[edge]}")
        sides[edge] = sides.get(edge, 0) + 1
    print("pins: " + ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items())))

    # Outbound SRAMs, one at each end of the north band, facing each other
    srams = sorted((component for component in placed if component["master"] == SRAM_MASTER),
                   key=lambda component: component["name"])
    if len(srams) != len(SRAM_ORIENTATIONS):
        failures.append(f"{len(srams)} instances of {SRAM_MASTER}, not {len(SRAM_ORIENTATIONS)}")
    else:
        north_band = max((partitions[name]["box"][3] for name in partitions), default=middle_y)
        partition_west = min((partitions[name]["box"][0] for name in partitions), default=left)
        partition_east = max((partitions[name]["box"][2] for name in partitions), default=right)
        for sram, orient, edge, end in zip(srams, SRAM_ORIENTATIONS, (2, 0), (partition_east, partition_west)):
            if sram["orient"] != orient:
                failures.append(f"{sram['name']} has orientation {sram['orient']}, not {orient}")
            if abs(sram["box"][edge] - end) > SRAM_END_TOLERANCE:
                failures.append(f"{sram['name']} does not stand at its end of the north band, x = {end:.3f}")
            if sram["box"][1] < north_band or sram["box"][3] > top:
                failures.append(f"{sram['name']} is not in the north band")
        if abs(srams[0]["box"][1] - srams[1]["box"][1]) > TOLERANCE:
            failures.append("the outbound SRAMs do not stand at the same height")
        print("outbound SRAMs: " + ", ".join(f"{sram['name']} {sram['orient']}" for sram in srams))

    # Routing layers
    for pin in signal_pins:
        for layer, _ in pin["shapes"]:
            if layer not in SIGNAL_WIRE_LAYERS:
                failures.append(f"pin {pin['name']} is on {layer}, outside M2 to M7")
    if routed:
        wired_nets = 0
        wrong = 0
        for net in design["nets"]:
            if net["shapes"]:
                wired_nets += 1
            bad = {layer for kind, layer, _ in net["shapes"]
                   if layer not in (SIGNAL_VIA_LAYERS if kind == "via" else SIGNAL_WIRE_LAYERS)}
            if bad:
                wrong += 1
                if wrong <= 10:
                    failures.append(f"net {net['name']} is wired on {', '.join(sorted(bad))}")
        if wrong > 10:
            failures.append(f"{wrong - 10} more nets are wired outside M2 to M7")
        for net in design["special"]:
            if net["use"] not in ("POWER", "GROUND") and any(shape[1] in ("V7", "M8", "V8", "M9") for shape in net["shapes"]):
                failures.append(f"special net {net['name']} ({net['use']}) uses M8 or M9, which carry power only")
        if wired_nets == 0:
            failures.append("the DEF has no signal wiring")
        print(f"routing: {wired_nets} of {len(design['nets'])} signal nets wired, {wrong} outside M2 to M7")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF, then the LEF files of the cells, the SRAMs and the partition")
    parser.add_argument("--routed", action="store_true", help="also hold the signal wiring to its layers and the keep-out")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    sizes, _, _ = read_lef(arguments.lef)
    widths, lef_vias = read_technology(arguments.lef)
    design = read_def(arguments.def_file, widths, lef_vias)
    if "dbu" not in design or "die" not in design:
        print(f"FAIL {arguments.def_file} has no units or no die area")
        return 1
    failures = check(design, sizes, arguments.routed)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"top floorplan check: {len(failures)} failures")
        return 1
    print("top floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
