#!/usr/bin/env python3
# Writes rrd_redirector.def in this folder, a small redirector layout with three faults.

import os

lines = ["# Written by make_def.py in this folder.",
         "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rrd_redirector ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 82944 43200 ) ;", "COMPONENTS 15 ;"]

# MACROS
# Bank group 0 is N, so its pins face the west die edge instead of the logic.
for name, x, orient in (("u_queue_0", 1080, "N"), ("u_queue_1", 33112, "N"),
                        ("u_queue_2", 41472, "FN"), ("u_queue_3", 73504, "N")):
    lines.append(f"    - {name} fakeregfile_64x64 + FIXED ( {x} 1104 ) {orient} ;")
for index in range(8):
    lines.append(f"    - chain_flop_{index} SDFHx1_ASAP7_75t_R + PLACED ( {20000 + 2000 * index} 35100 ) N ;")
# Chain 2 reaches its flop through one inverter, chain 3 through a pair, which is allowed.
for index, name in enumerate(("scan_invert_2", "scan_invert_3a", "scan_invert_3b")):
    lines.append(f"    - {name} INVx1_ASAP7_75t_R + PLACED ( {20000 + 1000 * index} 32400 ) N ;")
lines.append("END COMPONENTS")

# PINS
# cmd_valid belongs on the south edge and stands on the north edge.
pins = [("clk", "INPUT", 41472), ("scan_en", "INPUT", 42000), ("req_valid", "INPUT", 43000),
        ("cmd_valid", "OUTPUT", 44000)]
pins += [(f"scan_in[{i}]", "INPUT", 10000 + 500 * i) for i in range(8)]
pins += [(f"scan_out[{i}]", "OUTPUT", 60000 + 500 * i) for i in range(8)]
lines.append(f"PINS {len(pins)} ;")
for name, direction, x in pins:
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
              "        + LAYER M5 ( -12 -42 ) ( 12 42 )", f"        + PLACED ( {x} 43158 ) N ;"]
lines.append("END PINS")

# HOLD ROOM
lines.append("BLOCKAGES 4 ;")
for x1, x2 in ((9980, 13706), (28846, 32572), (50372, 54098), (69238, 72964)):
    lines.append(f"    - PLACEMENT + SOFT RECT ( {x1} 1104 ) ( {x2} 29104 ) ;")
lines.append("END BLOCKAGES")

# NETS
nets = [("clk", [("PIN", "clk")] + [(f"chain_flop_{i}", "CLK") for i in range(8)]),
        ("scan_en", [("PIN", "scan_en")] + [(f"chain_flop_{i}", "SE") for i in range(8)]),
        ("req_valid", [("PIN", "req_valid"), ("chain_flop_0", "D")]),
        ("cmd_valid", [("PIN", "cmd_valid"), ("chain_flop_1", "D")])]
for i in (0, 1, 4, 5, 6, 7):
    nets.append((f"scan_in[{i}]", [("PIN", f"scan_in[{i}]"), (f"chain_flop_{i}", "SI")]))
nets += [("scan_in[2]", [("PIN", "scan_in[2]"), ("scan_invert_2", "A")]),
         ("scan_in_2_inverted", [("scan_invert_2", "Y"), ("chain_flop_2", "SI")]),
         ("scan_in[3]", [("PIN", "scan_in[3]"), ("scan_invert_3a", "A")]),
         ("scan_in_3_inverted", [("scan_invert_3a", "Y"), ("scan_invert_3b", "A")]),
         ("scan_in_3_restored", [("scan_invert_3b", "Y"), ("chain_flop_3", "SI")])]
for i in range(8):
    nets.append((f"scan_out[{i}]", [(f"chain_flop_{i}", "QN"), ("PIN", f"scan_out[{i}]")]))
lines.append(f"NETS {len(nets)} ;")
for name, connections in nets:
    lines.append(f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in connections) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN"]

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "rrd_redirector.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
