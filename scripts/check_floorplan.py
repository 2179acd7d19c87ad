#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

# TARGETS
UTILIZATION = 0.56                    # by the sizing method below, over the core
UTILIZATION_TOLERANCE = 0.03
PLACED_UTILIZATION_MAX = 0.65         # real cell areas; leaves room for the tree and hold buffers
FLOP_AREA = 0.3645
OTHER_CELL_AREA = 0.07
GROWTH = 1.15
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.25
CHANNEL_MAX_UM = 10.0
PARTITION_SIGNAL_LAYER = "M6"
PARTITION_SUPPLY_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
SCAN_CHAINS = 8
ROW_HEIGHT_UM = 0.27

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")

# DEF orientation of a macro whose pins, on its west edge in the LEF, face east or west
FACING = {
    ("south", "east"): "FN", ("south", "west"): "N",
    ("north", "east"): "S", ("north", "west"): "FS",
}


class CheckError(Exception):
    pass


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"not a metal layer: {layer}")
    return int(match.group(1))


def name_matches(name, patterns):
    # Globs with '*' only, brackets taken literally, as the flow reads them.
    for pattern in patterns:
        regex = ".*".join(re.escape(part) for part in pattern.split("*"))
        if re.fullmatch(regex, name):
            return True
    return False


# SETTINGS
def read_settings(path):
    settings = {}
    line_pattern = re.compile(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|[^\s{};]+)\s*(;#.*)?$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = line_pattern.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            value = match.group(2)
            if value.startswith("{"):
                # A list of words or of braced lists, such as {{x0 y0 x1 y1 percent} ...}
                settings[match.group(1)] = [inner or word for inner, word in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", value[1:-1])]
            else:
                settings[match.group(1)] = value
    return settings


# LEF
def read_lef(path, masters):
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "inputs": [], "class": None}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "INPUT":
                macro["inputs"].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None


# DEF
def def_statements(path):
    """Yields (section, statement) for every statement, with header statements in section None."""
    sections = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "NONDEFAULTRULES"}
    headers = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
               "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY"}
    section = None
    pending = ""
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if pending == "" and words[0] == "END":
                if len(words) == 2 and words[1] == "DESIGN":
                    ended = True
                elif len(words) == 2 and words[1] == section:
                    section = None
                else:
                    raise CheckError(f"{path}:{number}: unparsed line: {text}")
                continue
            if section is None and pending == "":
                if words[0] in sections:
                    section = words[0]
                    if section == "PROPERTYDEFINITIONS":
                        continue
                    if not text.endswith(";"):
                        raise CheckError(f"{path}:{number}: unparsed line: {text}")
                    continue
                if words[0] not in headers:
                    raise CheckError(f"{path}:{number}: unparsed line: {text}")
            if section == "PROPERTYDEFINITIONS":
                continue
            pending = f"{pending} {text}" if pending else text
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                pending = pending.strip()
                statement = statement.strip()
                if statement:
                    if section is not None and not statement.startswith("-"):
                        raise CheckError(f"{path}:{number}: unparsed statement in {section}: {statement[:80]}")
                    yield section, statement
    if pending or section is not None or not ended:
        raise CheckError(f"{path}: ends inside a statement or section, or without END DESIGN")


def read_def(path, placed=True):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "rows": [], "die": None, "dbu": None}
    for section, statement in def_statements(path):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not match or (placed and not place):
                raise CheckError(f"{path}: unplaced or unparsed component: {statement[:80]}")
            if place:
                design["components"][match.group(1)] = {
                    "master": match.group(2), "x": int(place.group(2)), "y": int(place.group(3)),
                    "orient": place.group(4)}
            else:
                design["components"][match.group(1)] = {"master": match.group(2), "x": None, "y": None, "orient": None}
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", statement)
            if not match or not place or not layers:
                raise CheckError(f"{path}: unplaced or unparsed pin: {statement[:80]}")
            design["pins"][match.group(1)] = {
                "net": match.group(2), "x": int(place.group(2)), "y": int(place.group(3)),
                "layers": layers, "special": "+ SPECIAL" in statement}
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                raise CheckError(f"{path}: unparsed net: {statement[:80]}")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][match.group(1)] = connections
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        elif section == "BLOCKAGES":
            numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            design["blockages"].append({
                "placement": "PLACEMENT" in words, "soft": "SOFT" in words,
                "box": (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))})
    if design["die"] is None or design["dbu"] is None:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    return design


class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"no LEF for {component['master']} of {name}")

    def master(self, component):
        return self.design["components"][component]["master"]

    def box(self, component):
        item = self.design["components"][component]
        width, height = self.masters[item["master"]]["size"]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (item["x"], item["y"], item["x"] + round(width * self.dbu), item["y"] + round(height * self.dbu))

    def sinks(self, net, inversions=0, seen=None):
        """Pins that a net reaches through buffers and inverters, with an even number of inversions."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for component, pin in self.design["nets"].get(net, []):
            master = self.master(component) if component != "PIN" else ""
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pin_net.get((component, "Y"))
                if output:
                    found.extend(self.sinks(output, inversions + bool(INVERTER.match(master)), seen))
            elif inversions % 2 == 0:
                found.append((component, pin))
        return found

    def source(self, net):
        """The port or cell output behind a net, through buffers and inverters, with the inversions counted."""
        inversions = 0
        for _ in range(64):
            connections = self.design["nets"].get(net, [])
            ports = [pin for component, pin in connections if component == "PIN"]
            if ports:
                return ("PIN", ports[0]), inversions
            drivers = [(component, pin) for component, pin in connections
                       if component != "PIN" and pin in ("Y", "QN", "Q", "GCLK")]
            if len(drivers) != 1:
                return None, inversions
            component, pin = drivers[0]
            master = self.master(component)
            if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin_net.get((component, "A"))
                if net is None:
                    return None, inversions
                continue
            return (component, pin), inversions
        return None, inversions


# CHECKS
def check_settings(settings, is_top, failures):
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    wanted_signal = TOP_SIGNAL_LAYER if is_top else PARTITION_SIGNAL_LAYER
    wanted_supply = TOP_SUPPLY_LAYER if is_top else PARTITION_SUPPLY_LAYER
    if signal_top != wanted_signal:
        failures.append(f"settings: signal layers end at {signal_top}, target {wanted_signal}")
    if settings.get("power_top_layer") != wanted_supply:
        failures.append(f"settings: grid ends at {settings.get('power_top_layer')}, target {wanted_supply}")
    if settings.get("scan_chains") != str(SCAN_CHAINS):
        failures.append(f"settings: {settings.get('scan_chains')} scan chains, target {SCAN_CHAINS}")
    if not is_top:
        if abs(float(settings["utilization"]) - UTILIZATION) > 1e-6:
            failures.append(f"settings: utilization {settings['utilization']}, target {UTILIZATION}")
        if abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) > 1e-6:
            failures.append(f"settings: aspect ratio {settings['aspect_ratio']}, target {ASPECT_RATIO}")
    elif float(settings["channel"]) > CHANNEL_MAX_UM:
        failures.append(f"settings: channel {settings['channel']} um, at most {CHANNEL_MAX_UM}")


def sized_area(layout, settings):
    sized = 0.0
    for name, item in layout.design["components"].items():
        if layout.masters[item["master"]]["class"] == "BLOCK":
            if item["x"] is None:
                raise CheckError(f"block {name} is not placed in the floorplan")
            box = layout.box(name)
            sized += (box[2] - box[0]) * (box[3] - box[1]) / layout.dbu / layout.dbu
        elif FLOP.match(item["master"]):
            sized += FLOP_AREA * GROWTH
        elif item["master"] != settings["tap_cell"]:
            sized += OTHER_CELL_AREA * GROWTH
    return sized


def check_outline(layout, floorplan, settings, is_top, failures, figures):
    # The sizing method counts the floorplan's cells, since its growth already stands for
    # the buffers that placement and repair add. The placed area is judged on the placed cells.
    dbu = layout.dbu
    die = layout.design["die"]
    if floorplan.design["die"] != die:
        raise CheckError("the floorplan and the placed layout have different dies")
    margin = round(float(settings["core_margin"]) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for name in layout.design["components"]:
        box = layout.box(name)
        used += (box[2] - box[0]) * (box[3] - box[1])
    sized = sized_area(floorplan, settings)
    utilization = sized * dbu * dbu / core_area
    placed = used / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    figures["core_um"] = f"{(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f}"
    figures["sized_utilization_pct"] = f"{100 * utilization:.1f}"
    figures["placed_utilization_pct"] = f"{100 * placed:.1f}"
    figures["aspect"] = f"{aspect:.2f}"
    if not is_top:
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"utilization by the sizing method {100 * utilization:.1f}% outside "
                            f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
        if placed > PLACED_UTILIZATION_MAX:
            failures.append(f"placed utilization {100 * placed:.1f}% over {100 * PLACED_UTILIZATION_MAX:.0f}%")
        for key, target in (("flop_area", FLOP_AREA), ("other_cell_area", OTHER_CELL_AREA), ("growth", GROWTH)):
            if abs(float(settings[key]) - target) > 1e-6:
                failures.append(f"settings: {key} {settings[key]}, the sizing method's is {target}")
        if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
            failures.append(f"core aspect {aspect:.2f}:1, target {ASPECT_RATIO}:1 +- {ASPECT_TOLERANCE}")
    return core


def macros_of(layout, pattern):
    names = [name for name, item in layout.design["components"].items()
             if fnmatch.fnmatchcase(item["master"], pattern)
             and layout.masters[item["master"]]["class"] == "BLOCK"]
    return sorted(names, key=natural_key)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_macros(layout, settings, core, failures, figures):
    dbu = layout.dbu
    edge = settings["macro_edge"]
    macros = macros_of(layout, settings["macro_pattern"])
    if len(macros) != 4:
        failures.append(f"{len(macros)} macros match {settings['macro_pattern']}, four are planned")
        return []
    figures["macros"] = len(macros)
    boxes = [layout.box(name) for name in macros]
    if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
        failures.append("macros do not run west to east in name order")
    for name, box, side in zip(macros, boxes, ["east", "west", "east", "west"]):
        orient = layout.design["components"][name]["orient"]
        if orient != FACING[(edge, side)]:
            failures.append(f"macro {name} is {orient}, its pins must face {side} ({FACING[(edge, side)]})")
        gap = box[1] - core[1] if edge == "south" else core[3] - box[3]
        if gap < 0 or gap >= ROW_HEIGHT_UM * dbu:
            failures.append(f"macro {name} is {gap / dbu:.3f} um off the {edge} core edge")
    corners = (boxes[0][0] - core[0], core[2] - boxes[3][2])
    if max(corners) >= ROW_HEIGHT_UM * dbu:
        failures.append(f"corner macros are {corners[0] / dbu:.3f} and {corners[1] / dbu:.3f} um off the core's sides")
    if boxes[1][2] != boxes[2][0]:
        failures.append("the centre macros do not stand back to back")

    # keep-outs
    keep_x = round(float(settings["macro_keepout_x"]) * dbu)
    keep_y = round(float(settings["macro_keepout_y"]) * dbu)
    intruders = []
    for name in layout.design["components"]:
        if name in macros:
            continue
        cell = layout.box(name)
        for macro, box in zip(macros, boxes):
            if (cell[0] < box[2] + keep_x and cell[2] > box[0] - keep_x
                    and cell[1] < box[3] + keep_y and cell[3] > box[1] - keep_y):
                intruders.append(f"{name} in the keep-out of {macro}")
    if intruders:
        failures.append(f"{len(intruders)} cells inside macro keep-outs, such as {intruders[0]}")

    # hold-buffer room beside the pins
    master = layout.masters[layout.master(macros[0])]
    inputs = [pin for pin in master["inputs"] if "clk" not in pin]
    buffer_width, buffer_height = layout.masters[settings["hold_buffer_cell"]]["size"]
    room = (len(inputs) * int(settings["hold_buffers_per_input"]) * buffer_width * buffer_height
            / (master["size"][1] * float(settings["hold_room_density"])))
    figures["hold_room_um"] = f"{room:.2f}"
    soft = [item["box"] for item in layout.design["blockages"] if item["placement"] and item["soft"]]
    for name, box, side in zip(macros, boxes, ["east", "west", "east", "west"]):
        found = False
        for blockage in soft:
            if blockage[1] != box[1] or blockage[3] != box[3]:
                continue
            if side == "east" and blockage[0] == box[2] + keep_x and blockage[2] - blockage[0] >= room * dbu - 1:
                found = True
            if side == "west" and blockage[2] == box[0] - keep_x and blockage[2] - blockage[0] >= room * dbu - 1:
                found = True
        if not found:
            failures.append(f"no soft blockage of {room:.2f} um beside the pins of {name}")
    return list(zip(macros, boxes))


def check_partitions(layout, settings, failures, figures):
    dbu = layout.dbu
    row = sorted([name for name, item in layout.design["components"].items()
                  if item["master"] == settings["partition_row"]], key=natural_key)
    above = [name for name, item in layout.design["components"].items()
             if item["master"] == settings["partition_above"]]
    if len(row) != 4 or len(above) != 1:
        failures.append(f"{len(row)} {settings['partition_row']} and {len(above)} {settings['partition_above']} placed")
        return row, above
    boxes = [layout.box(name) for name in row]
    top_box = layout.box(above[0])
    channels = [(right[0] - left[2]) / dbu for left, right in zip(boxes, boxes[1:])]
    channels.append((top_box[1] - max(box[3] for box in boxes)) / dbu)
    figures["channels_um"] = " ".join(f"{value:.3f}" for value in channels)
    if max(channels) > CHANNEL_MAX_UM or min(channels) <= 0:
        failures.append(f"channels {figures['channels_um']} um, each must lie in (0, {CHANNEL_MAX_UM}]")
    if len({box[1] for box in boxes}) != 1:
        failures.append("the row's partitions are not level")
    die = layout.design["die"]
    offset = ((top_box[0] + top_box[2]) - (die[0] + die[2])) / 2 / dbu
    if abs(offset) > 1.0:
        failures.append(f"{above[0]} is {offset:.3f} um off the centre")
    for name in row + above:
        orient = layout.design["components"][name]["orient"]
        if orient != "N":
            failures.append(f"partition {name} is {orient}, not R0")
    return row, above


def check_pins(layout, settings, macro_boxes, row, is_top, failures, figures):
    dbu = layout.dbu
    die = layout.design["die"]
    interfaces = []
    north = [die[0], die[2]]
    if "pins_north_west" in settings:
        north[0] = die[0] + float(settings["north_west_span"]) * (die[2] - die[0])
        interfaces.append((settings["pins_north_west"], "top", (die[0], north[0])))
    if "pins_north_east" in settings:
        north[1] = die[2] - float(settings["north_east_span"]) * (die[2] - die[0])
        interfaces.append((settings["pins_north_east"], "top", (north[1], die[2])))
    interfaces.append((settings["pins_north"], "top", tuple(north)))
    for key, edge in (("pins_south", "bottom"), ("pins_west", "left"), ("pins_east", "right")):
        if key in settings:
            interfaces.append((settings[key], edge, None))
    if is_top:
        for name in row:
            lane = re.search(r"(\d+)$", name).group(1)
            box = layout.box(name)
            interfaces.append(([pattern.replace("@", lane) for pattern in settings["lane_pins"]],
                               "bottom", (box[0], box[2])))
    maximum = layer_number(TOP_SIGNAL_LAYER if is_top else PARTITION_SIGNAL_LAYER)
    misplaced = []
    signal_pins = 0
    for name, pin in layout.design["pins"].items():
        if pin["special"]:
            continue
        signal_pins += 1
        if any(layer_number(layer) > maximum for layer in pin["layers"]):
            failures.append(f"pin {name} on {pin['layers']}, above M{maximum}")
        if pin["x"] <= die[0] + 100:
            edge = "left"
        elif pin["x"] >= die[2] - 100:
            edge = "right"
        elif pin["y"] <= die[1] + 100:
            edge = "bottom"
        elif pin["y"] >= die[3] - 100:
            edge = "top"
        else:
            failures.append(f"pin {name} is not on the die edge")
            continue
        wanted = [(side, span) for patterns, side, span in interfaces if name_matches(name, patterns)]
        if not wanted:
            failures.append(f"pin {name} belongs to no interface of the settings")
            continue
        side, span = wanted[-1]
        along = pin["x"] if side in ("top", "bottom") else pin["y"]
        if edge != side or (span and not span[0] <= along <= span[1]):
            misplaced.append(f"{name} on the {edge} edge at {along / dbu:.2f}")
        if not is_top and settings.get("macro_edge"):
            macro_side = "bottom" if settings["macro_edge"] == "south" else "top"
            keep = float(settings["macro_keepout_x"]) * dbu
            if edge == macro_side and any(box[0] - keep < pin["x"] < box[2] + keep for _, box in macro_boxes):
                misplaced.append(f"{name} over a macro at {pin['x'] / dbu:.2f}")
    figures["signal_pins"] = signal_pins
    if misplaced:
        failures.append(f"{len(misplaced)} pins off their interface's side, such as {misplaced[0]}")


def check_layers(layout, is_top, failures):
    maximum = layer_number(TOP_SUPPLY_LAYER if is_top else PARTITION_SUPPLY_LAYER)
    high = sorted(layer for layer in layout.design["special_layers"] if layer_number(layer) > maximum)
    if high:
        failures.append(f"supply wires on {high}, above M{maximum}")
    if is_top and TOP_SUPPLY_LAYER not in layout.design["special_layers"]:
        failures.append(f"no supply mesh on {TOP_SUPPLY_LAYER}")
    for name, pin in layout.design["pins"].items():
        if pin["special"] and not is_top and pin["layers"] != [PARTITION_SUPPLY_LAYER] * len(pin["layers"]):
            failures.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {PARTITION_SUPPLY_LAYER}")


def check_scan(layout, settings, row, above, is_top, failures, figures):
    components = layout.design["components"]
    flops = {name for name, item in components.items() if FLOP.match(item["master"])}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name]["master"]))
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    pins = layout.design["pins"]
    extra = 1 if "scan_extra_clock" in settings else 0
    chained = {}
    for index in range(SCAN_CHAINS + extra):
        port = f"scan_in[{index}]"
        if port not in pins:
            failures.append(f"no port {port}")
            continue
        if is_top and index < SCAN_CHAINS:
            end = (row[0], f"scan_in[{index}]") if row else None
        else:
            end = ("PIN", f"scan_out[{index}]")
        net = pins[port]["net"]
        length = 0
        while True:
            sinks = layout.sinks(net)
            if end in sinks:
                break
            scan_inputs = [(component, pin) for component, pin in sinks
                           if pin == "SI" and component in flops]
            if len(scan_inputs) != 1:
                failures.append(f"chain {index} breaks after {length} flops at net {net}")
                break
            flop = scan_inputs[0][0]
            if flop in chained:
                failures.append(f"chain {index} meets {flop} of chain {chained[flop]} again")
                break
            chained[flop] = index
            length += 1
            net = layout.pin_net.get((flop, "QN"))
            if net is None:
                failures.append(f"chain {index} ends at {flop}, whose QN is open")
                break
        figures[f"chain_{index}"] = length
        if length == 0:
            failures.append(f"chain {index} holds no flop")
    missing = sorted(flops - set(chained))
    figures["flops"] = len(flops)
    figures["chained_flops"] = len(chained)
    if missing:
        failures.append(f"{len(missing)} of {len(flops)} flops on no chain, such as {missing[0]}")

    # scan enable
    unreached = []
    for flop in flops - set(plain):
        net = layout.pin_net.get((flop, "SE"))
        source, inversions = layout.source(net) if net else (None, 0)
        if source != ("PIN", "scan_en") or inversions % 2:
            unreached.append(flop)
    if unreached:
        failures.append(f"{len(unreached)} scan flops without scan_en on SE, such as {unreached[0]}")

    # partitions in order at the top
    if is_top and row and above:
        order = row + above
        for index in range(SCAN_CHAINS):
            for here, there in zip(order, order[1:]):
                net = layout.pin_net.get((here, f"scan_out[{index}]"))
                if net is None or (there, f"scan_in[{index}]") not in layout.sinks(net):
                    failures.append(f"chain {index} does not run from {here} to {there}")
            net = layout.pin_net.get((above[0], f"scan_out[{index}]"))
            if net is None or ("PIN", f"scan_out[{index}]") not in layout.sinks(net):
                failures.append(f"chain {index} does not leave {above[0]} at scan_out[{index}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", help="the floorplan's DEF, for the sizing method; the placed DEF if not given")
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    failures = []
    figures = {}
    try:
        settings = read_settings(arguments.settings)
        masters = {}
        lef = os.path.join(arguments.platform, "lef")
        kit_lefs = [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        kit_lefs += [os.path.join(lef, name) for name in ("fakeregfile_64x64.lef", "fakeregfile_128x64.lef")]
        for path in kit_lefs + arguments.lef:
            read_lef(path, masters)
        layout = Layout(read_def(arguments.def_file), masters)
        floorplan = Layout(read_def(arguments.floorplan, placed=False), masters) if arguments.floorplan else layout
        is_top = "partition_row" in settings
        check_settings(settings, is_top, failures)
        core = check_outline(layout, floorplan, settings, is_top, failures, figures)
        macro_boxes, row, above = [], [], []
        if is_top:
            row, above = check_partitions(layout, settings, failures, figures)
        else:
            macro_boxes = check_macros(layout, settings, core, failures, figures)
        check_pins(layout, settings, macro_boxes, row, is_top, failures, figures)
        check_layers(layout, is_top, failures)
        check_scan(layout, settings, row, above, is_top, failures, figures)
    except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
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
