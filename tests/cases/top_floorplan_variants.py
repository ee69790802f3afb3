#!/usr/bin/env python3
"""Writes the bad DEFs of the top floorplan test from top_floorplan_good.def, one fault each."""

import os
import re

os.chdir(os.path.dirname(os.path.abspath(__file__)))
good = open("top_floorplan_good.def").read()
header = ("# Top floorplan test: a routed top that keeps every rule, with a shape of every kind and a cell\n"
          "# touching the monitor keep-out from outside and a cell touching the end of a channel\n")
assert good.startswith(header)
cases = {
 "aspect": ("a die 360 um high, 1.25:1", [("DIEAREA ( 0 0 ) ( 450532 375510 )", "DIEAREA ( 0 0 ) ( 450532 360000 )")]),
 "aspect_near": ("a die 377.4 um high, 0.52% from 1.2:1", [("DIEAREA ( 0 0 ) ( 450532 375510 )", "DIEAREA ( 0 0 ) ( 450532 377400 )")]),
 "no_die": ("no die area", [("DIEAREA ( 0 0 ) ( 450532 375510 ) ;\n", "")]),
 "outside": ("a buffer and a pin beyond the west edge of the die",
   [("u_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 0 200610 ) N", "u_buffer4 BUFx2_ASAP7_75t_R + PLACED ( -1000 200610 ) N"),
    ("+ FIXED ( 150 56412 ) N", "+ FIXED ( -200 56412 ) N")]),
 "orientation": ("u_window2 unturned", [("u_window2 ibc_window + FIXED ( 230304 76434 ) S", "u_window2 ibc_window + FIXED ( 230304 76434 ) N")]),
 "quarter": ("u_window0 and u_window1 swapped",
   [("u_window0 ibc_window + FIXED ( 20064 184992 ) N", "u_window0 ibc_window + FIXED ( 20064 76434 ) FS"),
    ("u_window1 ibc_window + FIXED ( 20064 76434 ) FS", "u_window1 ibc_window + FIXED ( 20064 184992 ) N")]),
 "partition_name": ("u_window3 named u_window4", [("    - u_window3 ibc_window", "    - u_window4 ibc_window")]),
 "partition_placed": ("u_window1 only placed, not fixed", [("u_window1 ibc_window + FIXED ( 20064 76434 ) FS", "u_window1 ibc_window + PLACED ( 20064 76434 ) FS")]),
 "channel_wide": ("the east partitions 4 um further east, for a 14 um channel",
   [("u_window2 ibc_window + FIXED ( 230304 76434 ) S", "u_window2 ibc_window + FIXED ( 234304 76434 ) S"),
    ("u_window3 ibc_window + FIXED ( 230304 184992 ) FN", "u_window3 ibc_window + FIXED ( 234304 184992 ) FN")]),
 "channel_at_limit": ("the east partitions and the high SRAM 2 um further east, for a 12 um channel, which is allowed",
   [("u_window2 ibc_window + FIXED ( 230304 76434 ) S", "u_window2 ibc_window + FIXED ( 232296 76434 ) S"),
    ("u_window3 ibc_window + FIXED ( 230304 184992 ) FN", "u_window3 ibc_window + FIXED ( 232296 184992 ) FN"),
    ("u_outbound.u_sram_high.u_macro fakeram_256x128 + FIXED ( 413778 287520 ) N", "u_outbound.u_sram_high.u_macro fakeram_256x128 + FIXED ( 415770 287520 ) N")]),
 "channel_none": ("the east partitions against the west ones, with no channel",
   [("u_window2 ibc_window + FIXED ( 230304 76434 ) S", "u_window2 ibc_window + FIXED ( 220296 76434 ) S"),
    ("u_window3 ibc_window + FIXED ( 230304 184992 ) FN", "u_window3 ibc_window + FIXED ( 220296 184992 ) FN")]),
 "channel_step": ("u_window3 1 um higher than u_window0, so the horizontal channel steps",
   [("u_window3 ibc_window + FIXED ( 230304 184992 ) FN", "u_window3 ibc_window + FIXED ( 230304 185992 ) FN")]),
 "channel_cell": ("a buffer in the vertical channel", [("u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 10044 200070 ) N", "u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 222012 150120 ) N")]),
 "keepout_cell": ("a buffer in the monitor keep-out", [("u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 240030 30240 ) N", "u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 220050 10260 ) N")]),
 "keepout_rail": ("an M1 rail across the monitor keep-out", [("+ ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 25110 ) ( 212712 25110 )", "+ ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 24840 ) ( 449452 24840 )")]),
 "keepout_via": ("a supply via from M7 to M8 in the monitor keep-out", [("NEW M8 0 + SHAPE STRIPE ( 240000 12000 ) VIA78", "NEW M8 0 + SHAPE STRIPE ( 225266 12000 ) VIA78")]),
 "keepout_wire": ("a signal wire on M4 through the monitor keep-out", [("NEW M4 ( 240210 30375 ) ( 420492 * )", "NEW M4 ( 240210 30375 ) ( 420492 * )\n      NEW M4 ( 230000 20000 ) ( 240210 * )")]),
 "keepout_wire_edges": ("every supply wire and rectangle that touches the monitor keep-out moved 1 nm into it", [
    ("( 200000 12000 ) ( 212757 12000 )", "( 200000 12000 ) ( 212758 12000 )"),
    ("( 237775 13000 ) ( 250000 13000 )", "( 237774 13000 ) ( 250000 13000 )"),
    ("( 220000 25009 ) ( 230000 25009 )", "( 220000 25008 ) ( 230000 25008 )"),
    ("+ RECT M2 ( 200000 10000 ) ( 212766 11000 )", "+ RECT M2 ( 200000 10000 ) ( 212767 11000 )"),
    ("( 240000 10000 ) ( 237766 10000 ) ( 237766 11000 )", "( 240000 10000 ) ( 237765 10000 ) ( 237765 11000 )")]),
 "keepout_via_edges": ("every supply via that touches the monitor keep-out moved 1 nm into it", [
    ("( 225000 25027 ) VIA78", "( 225000 25026 ) VIA78"),
    ("( 237842 12000 ) ko_rule_via", "( 237841 12000 ) ko_rule_via"),
    ("( 212722 16000 ) ko_rule_via", "( 212723 16000 ) ko_rule_via"),
    ("( 230000 25062 ) ko_rule_via_column", "( 230000 25061 ) ko_rule_via_column"),
    ("( 212023 14000 ) VIA45 DO 3", "( 212024 14000 ) VIA45 DO 3"),
    ("( 226000 25343 ) VIA45 DO 1", "( 226000 25342 ) VIA45 DO 1"),
    ("( 212726 15000 ) ko_rect_via", "( 212727 15000 ) ko_rect_via")]),
 "keepout_signal_edges": ("every signal shape, pin and cell that touches the monitor keep-out or a channel's end moved 1 nm into it", [
    ("RECT ( 0 -9 66 9 )", "RECT ( 0 -9 67 9 )"),
    ("RECT ( 10 -9 60 9 )", "RECT ( 9 -9 60 9 )"),
    ("VIRTUAL ( 237775 * )", "VIRTUAL ( 237774 * )"),
    ("TAPER ( 212700 20000 ) ( 212757 * )", "TAPER ( 212700 20000 ) ( 212758 * )"),
    ("+ FIXED ( 212754 150 ) N", "+ FIXED ( 212755 150 ) N"),
    ("u_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 237766 10260 ) N", "u_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 237765 10260 ) N"),
    ("u_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 222012 76164 ) N", "u_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 222012 76165 ) N")]),
 "pin_edge": ("an engine 2 pin on the west edge", [("+ FIXED ( 450382 56412 ) N", "+ FIXED ( 150 46412 ) N")]),
 "pin_half": ("an engine 0 pin in the south half of the west edge", [("+ FIXED ( 150 303516 ) N", "+ FIXED ( 150 100044 ) N")]),
 "pin_unknown": ("a port that the floorplan gives no place", [("    - eng3_wr_ready + NET eng3_wr_ready", "    - debug_out + NET debug_out")]),
 "pin_unplaced": ("a port without a place", [("        + LAYER M4 ( -150 -12 ) ( 150 12 )\n        + FIXED ( 450382 303516 ) N ;", "        + LAYER M4 ( -150 -12 ) ( 150 12 ) ;")]),
 "pin_clock": ("the clock pin east of the AXI pins", [("+ FIXED ( 188124 375360 ) N", "+ FIXED ( 250188 375360 ) N")]),
 "pin_chain": ("a scan pin of partition 1 on the north edge", [("+ FIXED ( 30012 150 ) N", "+ FIXED ( 32028 375360 ) N")]),
 "pin_layer": ("a west pin on M6", [("    - eng1_rd_valid + NET eng1_rd_valid + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M4", "    - eng1_rd_valid + NET eng1_rd_valid + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M6")]),
 "sram_orientation": ("the low outbound SRAM unmirrored", [("u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 287520 ) FN", "u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 287520 ) N")]),
 "sram_end": ("the outbound SRAMs back to back at the centre line, not at the ends of the band",
   [("u_outbound.u_sram_high.u_macro fakeram_256x128 + FIXED ( 413778 287520 ) N", "u_outbound.u_sram_high.u_macro fakeram_256x128 + FIXED ( 208546 287520 ) N"),
    ("u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 287520 ) FN", "u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 225266 287520 ) FN")]),
 "sram_height": ("the low outbound SRAM 1 um higher than the high one", [("u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 287520 ) FN", "u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 288520 ) FN")]),
 "sram_missing": ("one outbound SRAM", [("    - u_outbound.u_sram_low.u_macro fakeram_256x128 + FIXED ( 20034 287520 ) FN ;\n", "")]),
 "unplaced": ("a buffer without a place", [("u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 10044 200070 ) N", "u_buffer0 BUFx2_ASAP7_75t_R + UNPLACED")]),
 "unknown_via": ("a signal via that no LEF or DEF defines", [("NEW M1 ( 10152 200205 ) VIA12 ;", "NEW M1 ( 10152 200205 ) VIA_NOSUCH ;")]),
 "layer_m1": ("a signal wire on M1", [("NEW M1 ( 10152 200205 ) VIA12 ;", "NEW M1 ( 10152 200205 ) VIA12\n      NEW M1 ( 10152 200205 ) ( 10300 * ) ;")]),
 "layer_m8": ("a signal via up to M8", [("NEW M1 ( 10152 200205 ) VIA12 ;", "NEW M1 ( 10152 200205 ) VIA12\n      NEW M7 ( 10152 250000 ) VIA78 ;")]),
 "supply_signal": ("a clock net among the special nets on M9", [("END SPECIALNETS", "    - clk_mesh ( * CLK ) + USE CLOCK\n      + ROUTED M9 1600 + SHAPE STRIPE ( 100000 1080 ) ( 100000 374220 ) ;\nEND SPECIALNETS")]),
}
routes = re.findall(r"\n      \+ ROUTED [^;]*;", good[good.index("\nNETS "):])
cases["unrouted"] = ("no signal wiring", [(route, " ;") for route in routes])
for name, (what, edits) in cases.items():
    text = good
    for old, new in edits:
        assert text.count(old) == 1, (name, old)
        text = text.replace(old, new)
    text = text.replace(header, f"# Top floorplan test, written by top_floorplan_variants.py: {what},\n"
                        "# and otherwise as top_floorplan_good.def\n")
    open(f"top_floorplan_{name}.def", "w").write(text)

def crowd(count, what):
    text = good.replace(header, f"# Top floorplan test, written by top_floorplan_variants.py: {what} cells in the vertical\n"
                        f"# channel and in the monitor keep-out, {what} supply nets in the keep-out and {what} signal nets\n"
                        "# on M1, and otherwise as top_floorplan_good.def\n")
    cells = "".join(f"    - u_channel{index} BUFx2_ASAP7_75t_R + PLACED ( 222012 {150120 + 540 * index} ) N ;\n"
                    f"    - u_monitor{index} BUFx2_ASAP7_75t_R + PLACED ( 220050 {10260 + 540 * index} ) N ;\n" for index in range(count))
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) + 2 * count} ;", text)
    text = text.replace("END COMPONENTS\n", cells + "END COMPONENTS\n")
    supplies = "".join(f"    - KO_MANY{index} ( * KO_MANY{index} ) + USE POWER\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 212000 {1080 + 270 * index} ) ( 238000 {1080 + 270 * index} ) ;\n" for index in range(count))
    text = re.sub(r"SPECIALNETS (\d+) ;", lambda m: f"SPECIALNETS {int(m.group(1)) + count} ;", text)
    text = text.replace("END SPECIALNETS\n", supplies + "END SPECIALNETS\n")
    signals = "".join(f"    - m1_net{index} + USE SIGNAL\n      + ROUTED M1 ( 10000 {210000 + 270 * index} ) ( 11000 * ) ;\n" for index in range(count))
    text = re.sub(r"\nNETS (\d+) ;", lambda m: f"\nNETS {int(m.group(1)) + count} ;", text)
    return text.replace("END NETS\n", signals + "END NETS\n")
open("top_floorplan_many.def", "w").write(crowd(11, "eleven"))
open("top_floorplan_ten.def", "w").write(crowd(10, "ten"))
