#!/usr/bin/env python3
"""Writes the inputs of the clamp check test: a small partition LEF, a good top DEF with one
partition whose three outputs each reach their own AND2 clamp beside the pin, good DEFs with the
partition turned, and bad DEFs with one fault each."""

import os
import re

os.chdir(os.path.dirname(os.path.abspath(__file__)))

DBU = 1000
WIDTH, HEIGHT = 30.0, 20.0
# Output pins: centre of the pin shape in the unturned partition, and its edge
OUTPUTS = {"out_a": ((0.042, 17.0), "west"), "out_b": ((7.5, 19.958), "north"), "out_c": ((29.958, 4.0), "east")}
CLAMP_SIZE = (0.324, 0.27)
GAP = 2.5

LEF = """# Clamp check test partition, written by clamp_variants.py: three outputs on the west, north and east
# edges, one input, the supplies and an obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ibc_window
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 20 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.016 19.916 20.04 20 ;
    END
  END in_a
  PIN out_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 16.988 0.084 17.012 ;
    END
  END out_a
  PIN out_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.488 19.916 7.512 20 ;
    END
  END out_b
  PIN out_c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.916 3.988 30 4.012 ;
    END
  END out_c
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1 9 29 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1 11 29 12 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 30 20 ;
  END
END ibc_window

END LIBRARY
"""


def turn(x, y, orient):
    """A point of the partition after its DEF orientation, the placed box's lower-left corner at
    the origin; the table is OpenDB's, seen with getAvgXY on a test macro in all eight."""
    return {"N": (x, y), "S": (WIDTH - x, HEIGHT - y), "FN": (WIDTH - x, y), "FS": (x, HEIGHT - y),
            "E": (y, WIDTH - x), "W": (HEIGHT - y, x), "FE": (HEIGHT - y, WIDTH - x), "FW": (y, x)}[orient]


def clamp_place(origin, orient, pin):
    """Origin (dbu) of a clamp whose centre stands GAP um outside the pin's edge, as placed."""
    width, height = (WIDTH, HEIGHT) if orient in ("N", "S", "FN", "FS") else (HEIGHT, WIDTH)
    x, y = turn(*OUTPUTS[pin][0], orient)
    edges = {(-GAP, 0): x, (GAP, 0): width - x, (0, -GAP): y, (0, GAP): height - y}
    step = min(edges, key=edges.get)
    centre = (origin[0] + x + step[0], origin[1] + y + step[1])
    return round((centre[0] - CLAMP_SIZE[0] / 2) * DBU), round((centre[1] - CLAMP_SIZE[1] / 2) * DBU)


def layout(what, partitions, clamps_for=None, die=(80, 60)):
    """A top DEF: each partition (name, origin in um, orientation) with a clamp on every output,
    placed for the orientation clamps_for (its own by default), the clamp enable and the input
    from top-level pins, a routed net and the supplies."""
    components = []
    nets = []
    pins = ["    - iso_en + NET iso_en + DIRECTION INPUT + USE SIGNAL\n"
            "      + PORT\n        + LAYER M4 ( -12 -12 ) ( 12 12 )\n        + FIXED ( 0 5000 ) N ;\n"]
    enables = []
    for index, (name, origin, orient) in enumerate(partitions):
        components.append(f"    - {name} ibc_window + FIXED ( {round(origin[0] * DBU)} {round(origin[1] * DBU)} ) {orient} ;")
        for pin in OUTPUTS:
            clamp = f"u_clamp{index}.{pin}_iso\\[0\\]"
            x, y = clamp_place(origin, clamps_for or orient, pin)
            components.append(f"    - {clamp} AND2x2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            nets.append(f"    - u_clamp{index}.{pin}_in ( {name} {pin} ) ( {clamp} A ) + USE SIGNAL ;")
            nets.append(f"    - {name}_{pin}_q ( {clamp} Y ) ( PIN {name}_{pin}_q ) + USE SIGNAL ;")
            pins.append(f"    - {name}_{pin}_q + NET {name}_{pin}_q + DIRECTION OUTPUT + USE SIGNAL ;\n")
            enables.append(f"( {clamp} B )")
        components.append(f"    - u_drive{index} BUFx2_ASAP7_75t_R + PLACED ( {round(origin[0] * DBU)} {round(origin[1] * DBU) - 2000} ) N ;")
        nets.append(f"    - {name}_in_a ( u_drive{index} Y ) ( {name} in_a ) + USE SIGNAL ;")
    # The enable net: its connections over several lines, then routed wiring over several lines
    lines = ["    - iso_en ( PIN iso_en )"] + [f"      {' '.join(enables[start:start + 3])}" for start in range(0, len(enables), 3)]
    nets.append("\n".join(lines) + " + USE SIGNAL\n      + ROUTED M2 ( 0 5000 ) ( 3000 * )\n"
                "      NEW M3 ( 3000 5000 ) ( * 9000 )\n      NEW M2 ( 3000 5000 ) VIA23 ;")
    return (f"# Clamp check test, written by clamp_variants.py: {what}\n"
            "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN suni_ibc ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {die[0] * DBU} {die[1] * DBU} ) ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n"
            "SPECIALNETS 2 ;\n"
            "    - VDD ( * VDD ) + USE POWER\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 80000 270 ) ;\n"
            "    - VSS ( * VSS ) + USE GROUND\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 80000 0 ) ;\n"
            "END SPECIALNETS\n"
            f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def vary(text, what, edits):
    text = text.replace(text.splitlines()[0], f"# Clamp check test, written by clamp_variants.py: {what}, otherwise as clamp_good.def")
    for old, new in edits:
        assert text.count(old) == 1, (what, old)
        text = text.replace(old, new)
    for section in ("COMPONENTS", "PINS", "NETS"):
        body = text[text.index(f"\n{section} "):text.index(f"\nEND {section}\n")]
        text = re.sub(rf"\n{section} \d+ ;", f"\n{section} {body.count(chr(10) + '    - ')} ;", text, count=1)
    return text


open("clamp_ibc_window.lef", "w").write(LEF)
good = layout("one partition, each output read by its own AND2 clamp beside the pin", [("u_window0", (20, 20), "N")])
files = {"good": good}
for orient in ("S", "FS"):
    files[f"orient_{orient.lower()}"] = layout(f"the partition in {orient}, each clamp beside its pin as turned",
                                               [("u_window0", (20, 20), orient)])
files["orient_all"] = layout("eight partitions, one in each orientation, each clamp beside its pin as turned",
                             [(f"u_window{index}", (10 + 45 * (index % 4), 10 + 60 * (index // 4)), orient)
                              for index, orient in enumerate(("N", "S", "E", "W", "FN", "FS", "FE", "FW"))], die=(200, 130))
files["mirrored"] = layout("the partition in FS with its clamps placed as if it stood in N",
                           [("u_window0", (20, 20), "FS")], clamps_for="N")

clamp_a = "u_clamp0.out_a_iso\\[0\\]"
clamp_b = "u_clamp0.out_b_iso\\[0\\]"
clamp_c = "u_clamp0.out_c_iso\\[0\\]"
place_a = "( %d %d ) N ;" % clamp_place((20, 20), "N", "out_a")
place_b = "( %d %d ) N ;" % clamp_place((20, 20), "N", "out_b")
place_a_far = "( %d %d ) N ;" % (clamp_place((20, 20), "N", "out_a")[0] - 15000, clamp_place((20, 20), "N", "out_a")[1])
cases = {
    "buffer": ("out_b read by a buffer before its clamp", [
        (f"( u_window0 out_b ) ( {clamp_b} A )", "( u_window0 out_b ) ( u_buffer A ) + USE SIGNAL ;\n"
                                                f"    - out_b_buffered ( u_buffer Y ) ( {clamp_b} A )"),
        ("END COMPONENTS", "    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 27000 42000 ) N ;\nEND COMPONENTS")]),
    "two_loads": ("out_a read by its clamp and a buffer", [
        (f"( u_window0 out_a ) ( {clamp_a} A )", f"( u_window0 out_a ) ( {clamp_a} A ) ( u_spy A )"),
        ("END COMPONENTS", "    - u_spy BUFx2_ASAP7_75t_R + PLACED ( 15000 36000 ) N ;\nEND COMPONENTS")]),
    "top_pin": ("out_c also reaching a top-level pin", [
        (f"( u_window0 out_c ) ( {clamp_c} A )", f"( u_window0 out_c ) ( {clamp_c} A ) ( PIN dbg_c )"),
        ("END PINS", "    - dbg_c + NET u_clamp0.out_c_in + DIRECTION OUTPUT + USE SIGNAL ;\nEND PINS")]),
    "far": ("the clamp of out_a 15 um further west", [(f"{clamp_a} AND2x2_ASAP7_75t_R + PLACED {place_a}",
                                                      f"{clamp_a} AND2x2_ASAP7_75t_R + PLACED {place_a_far}")]),
    "unconnected": ("out_b on no net", [(f"    - u_clamp0.out_b_in ( u_window0 out_b ) ( {clamp_b} A ) + USE SIGNAL ;\n", "")]),
    "no_partition": ("no partition, the clamps left", [
        ("    - u_window0 ibc_window + FIXED ( 20000 20000 ) N ;\n", ""),
        ("( u_window0 out_a ) ", ""), ("( u_window0 out_b ) ", ""), ("( u_window0 out_c ) ", ""), ("( u_window0 in_a ) ", "")]),
    "clamp_output": ("out_a reaching its clamp's output", [
        (f"( u_window0 out_a ) ( {clamp_a} A )", f"( u_window0 out_a ) ( {clamp_a} Y )"),
        (f"( {clamp_a} Y ) ( PIN u_window0_out_a_q )", f"( {clamp_a} A ) ( PIN u_window0_out_a_q )")]),
    "shared": ("out_a and out_c read by the two inputs of one AND2", [
        (f"( {clamp_a} B ) ", ""), (f"( u_window0 out_c ) ( {clamp_c} A )", f"( u_window0 out_c ) ( {clamp_a} B )")]),
    "clamp_unplaced": ("the clamp of out_b not placed", [(f"{clamp_b} AND2x2_ASAP7_75t_R + PLACED {place_b}",
                                                          f"{clamp_b} AND2x2_ASAP7_75t_R + UNPLACED ;")]),
    "unreadable": ("a clamp with a coordinate that is no number", [(place_a, place_a.replace(" ) N", "x ) N"))]),
}
for name, (what, edits) in cases.items():
    files[name] = vary(good, what, edits)
for name, text in files.items():
    open(f"clamp_{name}.def", "w").write(text)

# Twenty-four faults, for the shortened list: every output of the eight turned partitions on no net
many = re.sub(r"    - u_clamp\d\.out_\w+_in \( u_window\d out_\w+ \) \( [^)]* \) \+ USE SIGNAL ;\n", "", files["orient_all"])
assert many.count(" out_") == 0
many = re.sub(r"\nNETS \d+ ;", f"\nNETS {many[many.index(chr(10) + 'NETS '):].count(chr(10) + '    - ')} ;", many)
open("clamp_many.def", "w").write(many.replace(many.splitlines()[0], "# Clamp check test, written by clamp_variants.py: "
                                               "every output of the eight turned partitions on no net, otherwise as clamp_orient_all.def"))
