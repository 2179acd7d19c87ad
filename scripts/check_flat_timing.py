#!/usr/bin/env python3

import argparse
import math
import sys

HEADER = ["level", "mode", "corner", "setup_ps", "hold_ps"]


class CheckError(Exception):
    pass


def read_summary(path, levels):
    """Each level's worst setup and hold slack in one flat summary, as (mode, corner, rows)."""
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != HEADER:
        raise CheckError(f"{path}: no summary header")
    rows = {}
    modes = set()
    for fields in lines[1:]:
        if len(fields) != len(HEADER):
            raise CheckError(f"{path}: unparsed line: {' '.join(fields)}")
        level, mode, corner, setup, hold = fields
        if level not in levels:
            raise CheckError(f"{path}: unknown level {level}")
        if level in rows:
            raise CheckError(f"{path}: {level} given twice")
        # A level without a path gets no figure, which means that nothing was timed there.
        try:
            rows[level] = (float(setup), float(hold))
        except ValueError:
            raise CheckError(f"{path}: no slack for {level}: {' '.join(fields)}")
        modes.add((mode, corner))
    missing = [level for level in levels if level not in rows]
    if missing:
        raise CheckError(f"{path}: no figures for {', '.join(missing)}")
    if len(modes) != 1:
        raise CheckError(f"{path}: more than one mode or corner")
    mode, corner = modes.pop()
    return mode, corner, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="a level of the summary: top or an instance")
    parser.add_argument("summary", nargs="+", help="a flat timing summary")
    arguments = parser.parse_args()

    try:
        summaries = [read_summary(path, arguments.level) for path in arguments.summary]
    except (OSError, CheckError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2

    failures = []
    print(f"{'level':<16} {'mode':<6} {'corner':<8} {'setup_ps':>12} {'hold_ps':>12}")
    for mode, corner, rows in summaries:
        for level in arguments.level:
            setup, hold = rows[level]
            print(f"{level:<16} {mode:<6} {corner:<8} {setup:12.1f} {hold:12.1f}")
            for check, slack in (("setup", setup), ("hold", hold)):
                # The summary rounds to 0.1 ps, so a slack just below zero reads -0.0.
                if math.copysign(1, slack) < 0:
                    failures.append(f"{level} {mode} {corner}: {check} slack {slack:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL flat timing" if failures else "PASS flat timing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
