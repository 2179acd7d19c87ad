#!/usr/bin/env python3
"""Measure an ECO against its start database: the share of changed instances, the macros'
placement and the partition view that every instance of the top uses."""
import argparse
import os
import re
import sys

# Fill is redrawn around new cells, so filler cells do not count as instances.
FILLER = re.compile(r"^FILLER")


def read_def(path):
    """Components as name -> (master, status, x, y, orientation), pins as (inst, pin) -> net."""
    components = {}
    pins = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, status, x, y, orientation = match.groups()
                    components[name] = (master, status, int(x), int(y), orientation)
                elif re.match(r"\s*-\s", line):
                    sys.exit(f"eco_share: unparsed component in {path}: {line.strip()}")
            elif section == "nets":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    routing = False
                if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line:
                    routing = True
                if net is not None and not routing:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if inst != "PIN":
                            pins[(inst, pin)] = net
    if not components:
        sys.exit(f"eco_share: no components in {path}")
    if not pins:
        sys.exit(f"eco_share: no net connections in {path}")
    return components, pins


def compare_views(top_path, partition_path, name):
    if not (top_path and partition_path):
        sys.exit("eco_share: --top-gds and --partition-gds go together")
    try:
        import klayout.db as kdb
    except ImportError:
        sys.exit("eco_share: the klayout module is needed for the GDS comparison")
    faults = []
    layouts = []
    for path in (top_path, partition_path):
        if not os.path.exists(path):
            sys.exit(f"eco_share: no {path}")
        layout = kdb.Layout()
        layout.read(path)
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"eco_share: {path} has no cell {name}")
        layouts.append((layout, cell))
    (top, top_cell), (part, part_cell) = layouts
    parents = sum(1 for _ in top_cell.each_parent_inst())
    if parents == 0:
        faults.append(f"the top's GDS does not place {name}")
    part_layers = {(info.layer, info.datatype) for info in part.layer_infos()}
    top_layers = {(info.layer, info.datatype) for info in top.layer_infos()}
    for layer, datatype in sorted(part_layers | top_layers):
        regions = []
        for layout, cell in layouts:
            index = layout.find_layer(layer, datatype)
            region = kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            faults.append(f"{name} in the top's GDS differs from the partition's GDS on layer {layer}/{datatype}"
                          f" ({difference.area() * top.dbu ** 2:.3f} um2)")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO database")
    parser.add_argument("--macro", default="fakeregfile_*", help="masters whose placement must not change")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--top-def", help="the top's DEF, whose instances of --partition are counted")
    parser.add_argument("--top-gds", help="the top's merged GDS")
    parser.add_argument("--partition-gds", help="the ECO'd partition's GDS")
    parser.add_argument("--partition", default="rrd_redirector")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start, start_pins = read_def(args.start)
    eco, eco_pins = read_def(args.eco)
    start_cells = {n: c for n, c in start.items() if not FILLER.match(c[0])}
    eco_cells = {n: c for n, c in eco.items() if not FILLER.match(c[0])}

    # INSTANCES
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    kept = sorted(set(start_cells) & set(eco_cells))
    resized = [n for n in kept if start_cells[n][0] != eco_cells[n][0]]
    moved = [n for n in kept if start_cells[n][2:] != eco_cells[n][2:]]
    start_by_inst = {}
    for (inst, pin), net in start_pins.items():
        start_by_inst.setdefault(inst, {})[pin] = net
    eco_by_inst = {}
    for (inst, pin), net in eco_pins.items():
        eco_by_inst.setdefault(inst, {})[pin] = net
    reconnected = [n for n in kept if start_by_inst.get(n, {}) != eco_by_inst.get(n, {})]
    changed = set(added) | set(removed) | set(resized) | set(moved) | set(reconnected)
    share = 100.0 * len(changed) / len(start_cells)

    # MACROS
    macro = re.compile("^" + re.escape(args.macro).replace(r"\*", ".*") + "$")
    start_macros = {n: c for n, c in start_cells.items() if macro.match(c[0])}
    eco_macros = {n: c for n, c in eco_cells.items() if macro.match(c[0])}
    macro_faults = []
    if not start_macros:
        macro_faults.append(f"no {args.macro} macro in the start database")
    for name, cell in sorted(start_macros.items()):
        if name not in eco_macros:
            macro_faults.append(f"{name} is missing")
        elif eco_macros[name] != cell:
            macro_faults.append(f"{name} moved from {cell[2:]} {cell[1]} to {eco_macros[name][2:]} {eco_macros[name][1]}")
    for name in sorted(set(eco_macros) - set(start_macros)):
        macro_faults.append(f"{name} is new")

    # PARTITION VIEW
    # The top's GDS holds one cell of the partition, which must be the ECO'd layout on every
    # layer, and the top's DEF places it in every copy.
    view_faults = []
    if args.top_def:
        top, _ = read_def(args.top_def)
        copies = sorted(n for n, c in top.items() if c[0] == args.partition)
        if len(copies) != args.copies:
            view_faults.append(f"the top places {len(copies)} copies of {args.partition}, not {args.copies}")
    if args.top_gds or args.partition_gds:
        view_faults += compare_views(args.top_gds, args.partition_gds, args.partition)

    # REPORT
    lines = [
        f"start instances (without fill): {len(start_cells)}",
        f"added: {len(added)}",
        f"removed: {len(removed)}",
        f"resized: {len(resized)}",
        f"moved: {len(moved)}",
        f"reconnected: {len(reconnected)}",
        f"changed in all: {len(changed)} ({share:.2f}% of the start, limit {args.limit_pct}%)",
        f"macros unchanged: {len(start_macros) - len(macro_faults)} of {len(start_macros)}",
    ]
    lines += [f"macro fault: {fault}" for fault in macro_faults]
    if args.top_gds:
        lines.append(f"top view of {args.partition}: {'the ECO layout' if not view_faults else 'differs'}")
    lines += [f"view fault: {fault}" for fault in view_faults]
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines += [f"{title} {name} {eco_cells.get(name, start_cells.get(name))[0]}" for name in names]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("added ", "removed ", "resized ", "moved ")) or ":" in line))

    failed = False
    if share >= args.limit_pct:
        print(f"FAIL: {share:.2f}% of the instances changed, at or over {args.limit_pct}%")
        failed = True
    if macro_faults:
        print(f"FAIL: {len(macro_faults)} macro placements changed")
        failed = True
    if view_faults:
        print(f"FAIL: {len(view_faults)} faults in the partition view at the top")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
