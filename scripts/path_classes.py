#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Worst slack and failing endpoints by path class.")
    parser.add_argument("paths", help="lines of slack, launch clock, capture clock, startpoint, endpoint")
    parser.add_argument("--level", required=True)
    parser.add_argument("--classes", required=True)
    args = parser.parse_args()

    with open(args.classes) as handle:
        classes = json.load(handle)
    if args.level not in classes:
        sys.exit(f"{args.classes} has no classes for {args.level}")
    rules = [(name, re.compile(start), re.compile(end)) for name, start, end in classes[args.level]]

    figures = {name: [None, 0, 0, None] for name, _, _ in rules}
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{args.paths}:{number}: unparsed line: {line.strip()}")
            slack, launch, capture, start, end = float(fields[0]), fields[1], fields[2], fields[3], fields[4]
            crossing = f"{launch}>{capture}" if launch != capture else None
            for name, start_pattern, end_pattern in rules:
                if name == "crossings":
                    if crossing and start_pattern.search(crossing):
                        break
                    continue
                if start_pattern.search(start) and end_pattern.search(end):
                    break
            else:
                sys.exit(f"{args.paths}:{number}: no class for {start} to {end}")
            figure = figures[name]
            if figure[0] is None or slack < figure[0]:
                figure[0] = slack
                figure[3] = f"{start} to {end}"
            figure[1] += 1
            figure[2] += slack < 0

    print(f"{'class':48} {'worst ps':>9} {'ends':>6} {'failing':>7}  worst path")
    for name, (worst, ends, failing, path) in figures.items():
        if worst is None:
            print(f"{name:48} {'-':>9} {0:6d} {0:7d}")
        else:
            print(f"{name:48} {worst:9.1f} {ends:6d} {failing:7d}  {path}")


if __name__ == "__main__":
    main()
