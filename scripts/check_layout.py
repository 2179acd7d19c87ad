#!/usr/bin/env python3

import argparse
import os
import re
import sys

# The floorplan check's readers are shared, and no bytecode is left beside the scripts.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, def_statements, natural_key, read_settings  # noqa: E402

# TARGETS
UTILIZATION = 0.56                    # design point of every partition, also the settings' value
UTILIZATION_MIN = 0.53                # the floorplan check's 3 points below the design point
UTILIZATION_MAX = 0.70                # the placed limit of 65% and the room it leaves for tree and hold buffers
CHANNEL_MAX_UM = 10.0
EDGE_STRIP_MAX_UM = 2 * CHANNEL_MAX_UM
SLVT_SHARE_MAX = 0.25

PHYSICAL_CLASSES = {("CORE", "WELLTAP"), ("CORE", "SPACER"), ("CORE", "ANTENNACELL"), ("ENDCAP", None)}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SIDES = ("west", "east", "south", "north")


# LEF
def read_lef(path, masters):
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE"):
                macro = {"name": words[1], "class": None, "subclass": None, "size": None}
                masters.setdefault(words[1], macro)
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
                macro["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else None
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["class"] is None or macro["size"] is None:
                    raise CheckError(f"{path}: macro {macro['name']} has no CLASS or SIZE")
                macro = None


def kit_lefs(platform):
    folder = os.path.join(platform, "lef")
    paths = [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return paths + [os.path.join(folder, name) for name in ("fakeregfile_64x64.lef", "fakeregfile_128x64.lef")]


# DEF
def read_components(path):
    """Die, rows and placed components. The reading stops after COMPONENTS, since nothing later is needed."""
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        if b"END DESIGN" not in handle.read():
            raise CheckError(f"{path}: no END DESIGN at its end, so it may still be being written")
    layout = {"dbu": None, "die": None, "rows": [], "components": {}}
    seen_components = False
    for section, statement in def_statements(path):
        if seen_components and section != "COMPONENTS":
            break
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                layout["rows"].append(statement)
        elif section == "COMPONENTS":
            seen_components = True
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not match or not place:
                raise CheckError(f"{path}: unplaced or unparsed component: {statement[:80]}")
            layout["components"][match.group(1)] = {
                "master": match.group(2), "x": int(place.group(2)), "y": int(place.group(3)),
                "orient": place.group(4)}
    if layout["dbu"] is None or layout["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not layout["components"]:
        raise CheckError(f"{path}: no components")
    return layout


def core_box(layout, masters, path):
    # The core is the rows' extent, as the placer used it.
    boxes = []
    for row in layout["rows"]:
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?", row)
        if not match or match.group(1) not in masters:
            raise CheckError(f"{path}: unparsed row or unknown site: {row[:80]}")
        site_width, site_height = masters[match.group(1)]["size"]
        x, y = int(match.group(2)), int(match.group(3))
        columns, lines = int(match.group(5)), int(match.group(6))
        step_x = int(match.group(7) or 0) or round(site_width * layout["dbu"])
        step_y = int(match.group(8) or 0) or round(site_height * layout["dbu"])
        boxes.append((x, y, x + (columns - 1) * step_x + round(site_width * layout["dbu"]),
                      y + (lines - 1) * step_y + round(site_height * layout["dbu"])))
    if not boxes:
        raise CheckError(f"{path}: no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_of(layout, masters, name):
    item = layout["components"][name]
    width, height = masters[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = layout["dbu"]
    return (item["x"], item["y"], item["x"] + round(width * dbu), item["y"] + round(height * dbu))


def area_um2(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


def is_physical(master):
    return (master["class"], master["subclass"]) in PHYSICAL_CLASSES or (master["class"], None) in PHYSICAL_CLASSES


# CELL CLASSES
def classify(layout, masters, path):
    groups = {"logic": [], "physical": [], "block": []}
    for name, item in layout["components"].items():
        master = masters.get(item["master"])
        if master is None:
            raise CheckError(f"{path}: no LEF for {item['master']} of {name}")
        if master["class"] == "BLOCK":
            groups["block"].append(name)
        elif is_physical(master):
            groups["physical"].append(name)
        elif master["class"] == "CORE":
            groups["logic"].append(name)
        else:
            raise CheckError(f"{path}: {name} is a {master['class']} {master['subclass'] or ''} cell, "
                             f"which the checks do not sort")
    return groups


# CHECKS
def check_settings(settings, failures):
    if "utilization" not in settings:
        failures.append("settings: no utilization")
    elif abs(float(settings["utilization"]) - UTILIZATION) > 1e-6:
        failures.append(f"settings: utilization {settings['utilization']}, target {UTILIZATION}")


def check_utilization(layout, masters, groups, core, is_partition, failures, figures):
    dbu = layout["dbu"]
    core_area = area_um2(core, dbu)
    cells = sum(area_um2(box_of(layout, masters, name), dbu) for name in groups["logic"])
    blocks = sum(area_um2(box_of(layout, masters, name), dbu) for name in groups["block"])
    taps = sum(area_um2(box_of(layout, masters, name), dbu) for name in groups["physical"]
               if masters[layout["components"][name]["master"]]["subclass"] == "WELLTAP")
    utilization = (cells + blocks) / core_area
    figures["core_area_um2"] = f"{core_area:.1f}"
    figures["cell_area_um2"] = f"{cells:.1f}"
    figures["tap_area_um2"] = f"{taps:.1f}"
    if is_partition:
        figures["macro_area_um2"] = f"{blocks:.1f}"
        figures["utilization_pct"] = f"{100 * utilization:.1f}"
        figures["utilization_with_taps_pct"] = f"{100 * (cells + blocks + taps) / core_area:.1f}"
        if not UTILIZATION_MIN <= utilization <= UTILIZATION_MAX:
            failures.append(f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION_MIN:.0f} "
                            f"to {100 * UTILIZATION_MAX:.0f}%")
    else:
        # The top is sized from its partitions, so its own cells are reported over what they leave free.
        figures["partition_area_um2"] = f"{blocks:.1f}"
        figures["own_cells_outside_partitions_pct"] = f"{100 * cells / (core_area - blocks):.1f}"


def check_slvt(layout, groups, failures, figures):
    counts = {"R": 0, "L": 0, "SL": 0}
    for name in groups["logic"]:
        master = layout["components"][name]["master"]
        match = VT_SUFFIX.search(master)
        if not match:
            raise CheckError(f"cell {name} of {master} has no ASAP7 threshold suffix")
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells to count")
    share = counts["SL"] / total
    figures["standard_cells"] = total
    figures["physical_cells"] = len(groups["physical"])
    figures["lvt_pct"] = f"{100 * counts['L'] / total:.1f}"
    figures["slvt_cells"] = counts["SL"]
    figures["slvt_pct"] = f"{100 * share:.1f}"
    if share > SLVT_SHARE_MAX:
        failures.append(f"SLVT share {100 * share:.1f}% over {100 * SLVT_SHARE_MAX:.0f}%")


def facing(box, other, side):
    """The gap from box to other across side, and the stretch of the side that faces it, or None."""
    if side in ("west", "east"):
        low, high = max(box[1], other[1]), min(box[3], other[3])
        gap = other[0] - box[2] if side == "east" else box[0] - other[2]
    else:
        low, high = max(box[0], other[0]), min(box[2], other[2])
        gap = other[1] - box[3] if side == "north" else box[1] - other[3]
    if high <= low or gap < 0:
        return None
    return gap, (low, high)


def check_channels(layout, masters, groups, core, failures, figures):
    dbu = layout["dbu"]
    names = sorted(groups["block"], key=natural_key)
    boxes = {name: box_of(layout, masters, name) for name in names}
    if len(names) < 2:
        raise CheckError(f"{len(names)} partitions placed at the top")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"partitions {first} and {second} overlap")
        box = boxes[first]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"partition {first} leaves the core")

    # Each stretch of a partition's side faces either its nearest partition or the core edge.
    channels = {}
    strips = []
    for name in names:
        box = boxes[name]
        for side in SIDES:
            along = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
            neighbours = []
            for other in names:
                if other != name:
                    found = facing(box, boxes[other], side)
                    if found:
                        neighbours.append((found[0], found[1], other))
            cuts = sorted({along[0], along[1]} | {point for _, stretch, _ in neighbours for point in stretch
                                                    if along[0] < point < along[1]})
            open_stretches = []
            for low, high in zip(cuts, cuts[1:]):
                covering = [(gap, other) for gap, stretch, other in neighbours
                            if stretch[0] <= low and high <= stretch[1]]
                if covering:
                    gap, other = min(covering)
                    channels[tuple(sorted((name, other), key=natural_key))] = gap / dbu
                elif open_stretches and open_stretches[-1][1] == low:
                    open_stretches[-1][1] = high
                else:
                    open_stretches.append([low, high])
            edge = {"west": box[0] - core[0], "east": core[2] - box[2],
                    "south": box[1] - core[1], "north": core[3] - box[3]}[side]
            # A stretch of up to 20 um that faces the core edge is the mouth of a channel between
            # two other partitions.
            if any(high - low > EDGE_STRIP_MAX_UM * dbu for low, high in open_stretches):
                strips.append((name, side, edge / dbu))
    for (first, second), gap in sorted(channels.items(), key=lambda entry: [natural_key(n) for n in entry[0]]):
        figures[f"channel_{first}_{second}_um"] = f"{gap:.3f}"
        if gap > CHANNEL_MAX_UM:
            failures.append(f"channel between {first} and {second} is {gap:.3f} um, over {CHANNEL_MAX_UM:g}")

    # The limit is on channels between partitions. A strip between a partition and the core
    # edge is listed, with strips of up to twice the limit named as channels, but not judged.
    for name, side, gap in strips:
        kind = "channel" if gap <= EDGE_STRIP_MAX_UM else "logic_area"
        figures[f"edge_{kind}_{name}_{side}_um"] = f"{gap:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract, at the top")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    failures = []
    figures = {}
    try:
        settings = read_settings(arguments.settings)
        masters = {}
        for path in kit_lefs(arguments.platform) + arguments.lef:
            read_lef(path, masters)
        layout = read_components(arguments.def_file)
        groups = classify(layout, masters, arguments.def_file)
        core = core_box(layout, masters, arguments.def_file)
        is_top = "partition_row" in settings
        if is_top and not arguments.lef:
            raise CheckError("the top needs the partitions' LEFs (--lef)")
        check_settings(settings, failures)
        check_utilization(layout, masters, groups, core, not is_top, failures, figures)
        if is_top:
            check_channels(layout, masters, groups, core, failures, figures)
        check_slvt(layout, groups, failures, figures)
    except (OSError, CheckError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"ERROR {arguments.def_file}: {type(error).__name__}: {error}")
        return 2

    for key, value in figures.items():
        print(f"{key}: {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
