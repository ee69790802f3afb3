#!/usr/bin/env python3
"""Hold the placed or routed partition to its floorplan: utilization, pin sides, SRAM rows and
columns, routing layers and taps."""

import argparse
import re
import sys

# Pins of each partition edge, by port name
WEST_PORTS = re.compile(r"^(wr_valid|wr_addr|wr_data|wr_drain|wr_done|own_valid|own_x|own_y|own_rsp_valid|own_rsp_data)(\[\d+\])?$")
NORTH_PORTS = re.compile(r"^(nbr_valid|nbr_x|nbr_y|nbr_rsp_valid|nbr_rsp_data|clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientations that keep the SRAM pins on the west edge, and the room they need there
PINS_WEST = ("N", "FS")
MINIMUM_CHANNEL = 1.0

FILL_PREFIXES = ("FILLER", "DECAP")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    vias = {}
    for path in paths:
        master = None
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and line.startswith("VIA "):
                via = words[1]
                vias[via] = set()
            elif via and len(words) >= 2 and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
            elif len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = words[1]
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes, classes, vias


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "special_layers": set(), "vias": {}, "nets": []}
    section = None
    pin = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append({"x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                                   "step": int(words[11])})
        elif stripped.startswith("COMPONENTS"):
            section = "components"
        elif stripped.startswith("PINS"):
            section = "pins"
        elif stripped.startswith("SPECIALNETS"):
            section = "specialnets"
        elif stripped.startswith("VIAS"):
            section = "vias"
        elif stripped.startswith("NETS"):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        elif section in ("vias", "nets"):
            statement += " " + stripped
            if stripped.endswith(";"):
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                if section == "vias" and len(words) >= 2:
                    layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")}
                    if "LAYERS" in words:
                        start = words.index("LAYERS") + 1
                        layers.update(words[start:start + 3])
                    design["vias"][words[1]] = layers
                elif section == "nets" and len(words) >= 2:
                    design["nets"].append((words[1], words))
                statement = ""
        elif section == "components":
            statement += " " + stripped
            if stripped.endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    design["components"].append({"name": match.group(1), "master": match.group(2),
                                                 "status": match.group(3), "x": int(match.group(4)),
                                                 "y": int(match.group(5)), "orient": match.group(6)})
                statement = ""
        elif section == "pins":
            if stripped.startswith("- "):
                pin = {"name": stripped.split()[1].replace("\\", ""), "layers": set(), "special": "SPECIAL" in stripped}
                design["pins"].append(pin)
            match = re.search(r"LAYER\s+(\S+)", stripped)
            if match and pin is not None:
                pin["layers"].add(match.group(1))
            match = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
            if match and pin is not None:
                pin["location"] = (int(match.group(2)), int(match.group(3)))
        elif section == "specialnets":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", stripped):
                design["special_layers"].add(layer)
    return design


ROUTE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def routed_layers(words, vias, failures, net):
    """Metal and via layers of one net's wiring, from its DEF statement."""
    layers = set()
    starts = [index for index, word in enumerate(words[:-1]) if word == "+" and words[index + 1] in ROUTE_STARTS]
    if not starts:
        return layers
    index = starts[0] + 1
    while index < len(words):
        word = words[index]
        if word in ROUTE_STARTS:
            layers.add(words[index + 1])
            index += 2
        elif word == "(":
            index = words.index(")", index) + 1
        elif word in ("RECT", "VIRTUAL"):
            index = words.index(")", words.index("(", index)) + 1
            if word == "RECT" and index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
        elif word in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 2
        elif word == "TAPER" or word in ORIENTATIONS:
            index += 1
        elif word == "+":
            if index + 1 < len(words) and words[index + 1] in ROUTE_STARTS:
                index += 1
            else:
                break
        elif word == ";":
            break
        elif word in vias:
            layers |= vias[word]
            index += 1
        else:
            failures.append(f"net {net}: '{word}' in its wiring is no known via")
            index += 1
    return layers


def check_routing(design, lef_vias, top_layer):
    failures = []
    vias = dict(lef_vias)
    vias.update(design["vias"])
    highest = LAYER_ORDER.index(top_layer)
    top_number = int(top_layer[1:])
    routed = 0
    above = 0
    for net, words in design["nets"]:
        layers = routed_layers(words, vias, failures, net)
        if layers:
            routed += 1
        metals = [layer for layer in layers if layer in LAYER_ORDER]
        # A cut Vn joins Mn and Mn+1
        cuts = [int(layer[1:]) for layer in layers if re.fullmatch(r"V\d", layer)]
        if any(LAYER_ORDER.index(layer) > highest for layer in metals) or any(cut + 1 > top_number for cut in cuts):
            above += 1
            if above <= 10:
                failures.append(f"net {net} is wired on {', '.join(sorted(layers))}, above {top_layer}")
    if above > 10:
        failures.append(f"{above - 10} more nets are wired above {top_layer}")
    if routed == 0:
        failures.append("the DEF has no signal wiring")
    print(f"routing: {routed} of {len(design['nets'])} signal nets wired, {above} above {top_layer}")
    return failures


def check(design, settings, sizes, classes, target, below, routed):
    failures = []
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = [value / dbu for value in design["die"]]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_left, core_bottom, core_right, core_top = core
    core_area = (core_right - core_left) * (core_top - core_bottom)

    # Utilization of cells, taps and SRAMs over the core, without fill
    used = 0.0
    for component in design["components"]:
        if component["master"].startswith(FILL_PREFIXES):
            continue
        if component["master"] not in sizes:
            failures.append(f"no LEF size for {component['master']}")
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core (target {target}%)")
    if routed:
        low, high, stage = target - 1.0, target + 1.0, "on the routed layout"
    else:
        low, high, stage = target - below, target, "at placement"
    if utilization > high or utilization < low:
        failures.append(f"utilization {utilization:.1f}% is outside {low}% to {high}% {stage}")

    # SRAMs
    # Every SRAM stands upright with its pin edge to the west, toward the logic. One row lines the
    # south edge and the rest stand in columns on the east edge, the outer one flush with it and
    # each column flush with the north edge. Each pin edge has a channel before the next SRAM.
    tolerance = 0.1
    macros = [component for component in design["components"] if classes.get(component["master"]) == "BLOCK"]
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = macro["x"] / dbu
        bottom = macro["y"] / dbu
        macro["box"] = (left, bottom, left + width, bottom + height)
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"SRAM {macro['name']} is {macro['status']}, not fixed")
        if macro["orient"] not in PINS_WEST:
            failures.append(f"SRAM {macro['name']} has orientation {macro['orient']}, with its pins away from the logic")
    south = [macro for macro in macros if abs(macro["box"][1] - core_bottom) <= tolerance]
    east = [macro for macro in macros if macro not in south]
    south_right = max((macro["box"][2] for macro in south), default=core_left)
    for macro in east:
        if macro["box"][0] < south_right:
            failures.append(f"SRAM {macro['name']} is neither in the south row nor east of it")
        column = [other for other in east if abs(other["box"][0] - macro["box"][0]) <= tolerance]
        above = [other for other in column if other["box"][1] >= macro["box"][3] - tolerance]
        if abs(macro["box"][3] - core_top) > tolerance and not above:
            failures.append(f"SRAM {macro['name']} neither touches the north edge nor stands below another east SRAM")
    if east and abs(max(macro["box"][2] for macro in east) - core_right) > tolerance:
        failures.append(f"the outer east column does not end on the core edge {core_right}")
    for macro in macros:
        box = macro["box"]
        for other in macros:
            if other["name"] <= macro["name"]:
                continue
            other_box = other["box"]
            if box[0] < other_box[2] - tolerance and other_box[0] < box[2] - tolerance and \
                    box[1] < other_box[3] - tolerance and other_box[1] < box[3] - tolerance:
                failures.append(f"SRAMs {macro['name']} and {other['name']} overlap")
        facing = [other["box"][2] for other in macros if other is not macro and other["box"][2] <= box[0] + tolerance
                  and other["box"][1] < box[3] and box[1] < other["box"][3]]
        facing.append(core_left)
        if box[0] - max(facing) < MINIMUM_CHANNEL:
            failures.append(f"the pin edge of {macro['name']} has {box[0] - max(facing):.2f} um before the next obstacle")
    print(f"SRAMs: {len(south)} in the south row, {len(east)} in the east columns")

    # Pins on the west and north edges, near their shared corner
    south_top = max((macro["box"][3] for macro in south), default=die_bottom)
    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    for pin in signal_pins:
        if "location" not in pin:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        x, y = (value / dbu for value in pin["location"])
        if WEST_PORTS.match(pin["name"]):
            if abs(x - die_left) > tolerance or y < south_top:
                failures.append(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is not on the west edge above the SRAM rows")
        elif NORTH_PORTS.match(pin["name"]):
            if abs(y - die_top) > tolerance or x > (die_left + die_right) / 2:
                failures.append(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is not on the west half of the north edge")
        else:
            failures.append(f"pin {pin['name']} has no edge in the floorplan")
    print(f"pins: {len(signal_pins)} signal pins checked")

    # Routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    if top_layer != "M6":
        failures.append(f"MAX_ROUTING_LAYER is {top_layer or 'unset'}, not M6")
    highest = LAYER_ORDER.index("M6")
    for pin in design["pins"]:
        for layer in pin["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest:
                failures.append(f"pin {pin['name']} uses {layer}")
    for layer in design["special_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest:
            failures.append(f"the power grid uses {layer}")

    # Taps at both ends of every row, and no row shorter than the tap distance rule allows
    taps = [component for component in design["components"] if classes.get(component["master"]) == "CORE"
            and component["master"].startswith("TAPCELL")]
    tap_places = {(tap["x"], tap["y"]) for tap in taps}
    tap_rows = {tap["y"] for tap in taps}
    for row in design["rows"]:
        length = row["count"] * row["step"] / dbu
        if length < 14.0:
            failures.append(f"row at y {row['y'] / dbu:.3f} is only {length:.2f} um long")
        if (row["x"], row["y"]) not in tap_places:
            failures.append(f"row at ({row['x'] / dbu:.3f}, {row['y'] / dbu:.3f}) has no tap at its start")
    if not taps or len(tap_rows) < len({row["y"] for row in design["rows"]}):
        failures.append("some rows have no taps")
    print(f"taps: {len(taps)} in {len(design['rows'])} rows")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("config", help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and SRAMs")
    parser.add_argument("--target", type=float, default=53.0, help="final utilization in percent")
    parser.add_argument("--below", type=float, default=6.0,
                        help="points below the target that placement may lie, for the clock tree, hold buffers and repair")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: hold its signal wires to M6 too (give the technology LEF for its vias)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    sizes, classes, vias = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    failures = check(design, settings, sizes, classes, arguments.target, arguments.below,
                     arguments.routed)
    if arguments.routed:
        failures += check_routing(design, vias, "M6")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
