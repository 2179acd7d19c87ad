#!/usr/bin/env python3
"""Attribute the cells of a flat synthesized netlist to the design's functional groups.

Registers go to the group that their name gives. A clock gate goes to the group of the
registers it clocks. Every other cell goes by the registers and ports that it feeds (its
fan-out cone up to the next register) and the arrays that feed it (its fan-in cone):

- a cell that feeds one group only belongs to it, and is counted as that group's read of an
  array when the array is in its fan-in and the group is one of the readers;
- a cell that feeds several groups is a shared read of an array when the array is in its
  fan-in (the tail table first), and shared control otherwise.

The groups are given by a JSON file of [name, register regex] pairs, first match wins, and
of reader groups. Exit 1 on an unparsed statement, an unknown cell, a register that no group
names, or a cell whose pins the Liberty files do not give.
"""

import argparse
import collections
import gzip
import json
import re
import sys


def fail(message):
    print(f"cell_groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_output_pins(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([A-Za-z0-9_]+)', part).group(1)
            pins = re.findall(r'\b(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', part)
            outputs[name] = set(pins)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    statements = [s.strip() for s in body.split(";")]
    header = statements.pop(0)
    ports = {}
    cells = {}
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for statement in statements:
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            for name in re.findall(r"([A-Za-z_]\w*)\s*$", words[1]):
                ports[name] = words[0]
            continue
        if words[0] in ("wire", "assign"):
            continue
        found = instance.match(statement)
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        pins = []
        for pin, net in connection.findall(found.group(3)):
            if net.startswith("{"):
                pins.extend((pin, part.strip()) for part in net.strip("{}").split(",") if part.strip())
            elif net:
                pins.append((pin, net))
        cells[found.group(2)] = (found.group(1), pins)
    del header
    return ports, cells


def register_name(instance):
    name = instance.lstrip("\\")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--groups", required=True, help="JSON file of groups")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", help="write the table here as well")
    args = parser.parse_args()

    with open(args.groups) as handle:
        config = json.load(handle)
    rules = [(name, re.compile(pattern)) for name, pattern in config["registers"]]
    arrays = config["arrays"]
    readers = set(config["readers"])

    outputs = read_output_pins(args.liberty)
    ports, cells = read_netlist(args.netlist, args.top)
    if not cells:
        fail("the netlist has no cells")

    driver = {}
    loads = collections.defaultdict(list)
    sequential = set()
    for name, (kind, pins) in cells.items():
        if kind not in outputs:
            fail(f"cell {name} of unknown type {kind}")
        for pin, net in pins:
            if pin in outputs[kind]:
                driver[net] = name
            elif pin not in ("CLK", "rclk", "wclk"):
                loads[net].append(name)
            elif "ICG" in kind:
                pass
        if "DFF" in kind or "SDF" in kind or "ICG" in kind or kind.startswith("fakeregfile"):
            sequential.add(name)

    group_of = {}
    for name in sequential:
        kind = cells[name][0]
        if "ICG" in kind:
            continue
        label = "record path" if kind.startswith("fakeregfile") else None
        if label is None:
            register = register_name(name)
            for group, pattern in rules:
                if pattern.search(register):
                    label = group
                    break
        if label is None:
            fail(f"register {name} is in no group")
        group_of[name] = label

    # Clock gates take the group of the registers they clock.
    clock_loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins:
            if pin in ("CLK", "rclk", "wclk"):
                clock_loads[net].append(name)
    for name in sequential:
        kind, pins = cells[name]
        if "ICG" not in kind:
            continue
        gated = [net for pin, net in pins if pin in outputs[kind]]
        labels = collections.Counter(group_of.get(load) for net in gated for load in clock_loads[net])
        labels.pop(None, None)
        if not labels:
            fail(f"clock gate {name} clocks no register")
        group_of[name] = labels.most_common(1)[0][0]

    bit = {}

    def mask(label):
        if label not in bit:
            bit[label] = 1 << len(bit)
        return bit[label]

    sys.setrecursionlimit(1000000)
    fanout = {}

    def fanout_mask(name):
        if name in fanout:
            return fanout[name]
        fanout[name] = 0
        kind, pins = cells[name]
        value = 0
        for pin, net in pins:
            if pin not in outputs[kind]:
                continue
            base = re.sub(r"\[\d+\]$", "", net)
            if ports.get(base) == "output":
                value |= mask("output ports")
            for load in loads[net]:
                value |= mask(group_of[load]) if load in sequential else fanout_mask(load)
        fanout[name] = value
        return value

    fanin = {}

    def fanin_mask(name):
        if name in fanin:
            return fanin[name]
        fanin[name] = 0
        kind, pins = cells[name]
        value = 0
        for pin, net in pins:
            if pin in outputs[kind] or net not in driver:
                continue
            source = driver[net]
            if source in sequential:
                if group_of[source] in arrays:
                    value |= mask(group_of[source])
            else:
                value |= fanin_mask(source)
        fanin[name] = value
        return value

    table = collections.Counter()
    registers = collections.Counter()
    for name in sequential:
        if "ICG" in cells[name][0] or cells[name][0].startswith("fakeregfile"):
            table[group_of[name]] += 1
        else:
            registers[group_of[name]] += 1
    names = {}
    for name in cells:
        if name in sequential:
            continue
        reached = fanout_mask(name)
        fed = fanin_mask(name)
        names = {value: label for label, value in bit.items()}
        targets = {names[value] for value in names if reached & value}
        sources = {names[value] for value in names if fed & value}
        if len(targets) == 1:
            target = targets.pop()
            read = [f"{arrays[a]} for the {target}" for a in arrays if a in sources and target in readers]
            table[read[0] if read else target] += 1
        elif not targets:
            table["unloaded"] += 1
        else:
            read = [f"{arrays[a]}, shared" for a in arrays if a in sources]
            table[read[0] if read else "shared control"] += 1

    labels = sorted(set(table) | set(registers), key=lambda label: -(table[label] + registers[label]))
    total_logic = sum(table.values())
    total_registers = sum(registers.values())
    print(f"{'Group':34s} {'Flops':>7s} {'Other':>7s} {'Total':>7s}")
    for label in labels:
        print(f"{label:34s} {registers[label]:7d} {table[label]:7d} {registers[label] + table[label]:7d}")
    print(f"{'All':34s} {total_registers:7d} {total_logic:7d} {total_registers + total_logic:7d}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({label: {"flops": registers[label], "other": table[label]} for label in labels}, handle, indent=1)
    if table["unloaded"]:
        fail(f"{table['unloaded']} cells feed no register or port")


if __name__ == "__main__":
    main()
