#!/usr/bin/env python3
# Writes the layouts and partition abstracts in this folder, which the layout check must fail.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = ["# Written by make_def.py in this folder.", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;']


def write(name, lines):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def layout(design, die, rows, components):
    lines = HEADER + [f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
                      f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    # One row statement a row, 0.27 um high and 0.054 um sites, from the 1.08 um core margin
    for index in range(rows[1]):
        orient = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} asap7sc7p5t 1080 {1080 + 270 * index} {orient} DO {rows[0]} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, status in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return lines


# REDIRECTOR
# The real outline, with its four SRAMs but only 100 logic cells, so 17% utilization. 40 of the
# cells are SLVT. The taps and fill are SLVT too and must not count.
components = [(f"u_queue_{index}", "fakeregfile_64x64", 1080 + 26000 * index, 1080, "FIXED") for index in range(4)]
for index in range(100):
    vt = "SL" if index < 40 else "R"
    components.append((f"cell_{index}", f"NAND2x1_ASAP7_75t_{vt}", 12000 + 648 * (index % 50),
                       40000 + 270 * (index // 50), "PLACED"))
for index in range(60):
    components.append((f"TAP_{index}", "TAPCELL_ASAP7_75t_SL", 1080 + 25000 * (index % 4),
                       40000 + 270 * (index // 4), "FIXED"))
    components.append((f"FILLER_{index}", "FILLERxp5_ASAP7_75t_SL", 50000 + 54 * index, 45000, "PLACED"))
write("rrd_redirector.def", layout("rrd_redirector", (108864, 54000), (1976, 192), components))

# TOP
# The redirectors are shifted, so the channel between redirectors 1 and 2 is 11.136 um and the
# strip from redirector 0 to the west core edge 12.92 um. The others stay within 10 um.
components = [("u_redirector_0", "rrd_redirector", 14000, 4320, "FIXED"),
              ("u_redirector_1", "rrd_redirector", 126000, 4320, "FIXED"),
              ("u_redirector_2", "rrd_redirector", 246000, 4320, "FIXED"),
              ("u_redirector_3", "rrd_redirector", 357000, 4320, "FIXED"),
              ("u_ordering", "rrd_ordering", 145152, 66960, "FIXED")]
for index in range(20):
    components.append((f"top_cell_{index}", "INVx1_ASAP7_75t_R", 20000 + 1000 * index, 100000, "PLACED"))
write("queich_rrd.def", layout("queich_rrd", (467856, 162000), (8624, 592), components))

# ABSTRACTS
lines = []
for name, width, height in (("rrd_redirector", "108.864", "54"), ("rrd_ordering", "177.552", "90.72")):
    lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;", f"END {name}", ""]
write("partitions.lef", HEADER[:2] + lines + ["END LIBRARY"])
