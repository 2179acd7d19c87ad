#!/usr/bin/env python3

import argparse
import json
import re
import sys

# BUDGET
# Percent of the supply on each rail, over the top and the worst partition together. Each
# level's own share is the sign-off limit ir_drop_pct of its limits file.
RAIL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

DROP_TEXT = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %")


class CheckError(Exception):
    pass


def read_drops(path):
    """The static drop of each rail in a sign-off report, in percent of the supply."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("early"):
        raise CheckError(f"{path} is an early run, which has no IR analysis")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise CheckError(f"{path} has no ir section")
    ir = checks["ir"]
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        # A level over its own sign-off limit still counts here with its figure. An error
        # means that nothing was measured.
        if item.get("status") not in ("pass", "fail"):
            raise CheckError(f"{path}: {name} was not measured: {item.get('text', '')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: unparsed item {name}: {item.get('text', '')}")
        drops[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{path}: no drop for {', '.join(missing)} (ir status {ir.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition", action="append", required=True, help="a partition's sign-off report.json")
    arguments = parser.parse_args()

    failures = []
    try:
        top = read_drops(arguments.top)
        partitions = {path: read_drops(path) for path in arguments.partition}
    except (OSError, ValueError, CheckError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2

    print(f"{'rail':<5} {'top %':>7} {'worst partition %':>18}  {'total %':>7}  partition")
    for rail in RAILS:
        worst_path, worst = max(((path, drops[rail]) for path, drops in partitions.items()), key=lambda entry: entry[1])
        total = top[rail] + worst
        print(f"{rail:<5} {top[rail]:7.3f} {worst:18.3f}  {total:7.3f}  {worst_path}")
        if total > RAIL_LIMIT_PCT:
            failures.append(f"{rail}: top {top[rail]:.3f}% and {worst_path} {worst:.3f}% add up to "
                            f"{total:.3f}%, over {RAIL_LIMIT_PCT:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL IR budget" if failures else "PASS IR budget")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
