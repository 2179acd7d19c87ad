#!/usr/bin/env python3
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Design description of a speed grade: the main clock's period, the grade's constraints and its implementation choices.")
    parser.add_argument("--design", required=True, help="the released level's description")
    parser.add_argument("--period", required=True, type=float, help="main clock period in ns")
    parser.add_argument("--constraints", required=True, help="folder with the grade's SDC files")
    parser.add_argument("--choices", required=True, help="the grade's package of implementation choices")
    parser.add_argument("--bench-extend", nargs=2, action="append", default=[], metavar=("RUN", "TESTS"),
                        help="append tests to a bench run whose +test= already lists several, so that its own part runs as before")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The grade's implementation choices replace the released ones, wherever the sources sit.
    choices = 0
    for group in (design["files"], design["bench"]["files"]):
        for index, path in enumerate(group):
            if os.path.basename(path) == "rrd_grade_pkg.sv":
                group[index] = args.choices
                choices += 1
    if choices == 0:
        raise SystemExit(f"{args.design}: names no rrd_grade_pkg.sv to replace")

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{args.design}: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    sdc = []
    for path in design["flow"]["sdc"]:
        moved = os.path.join(args.constraints, os.path.basename(path))
        if not os.path.isfile(moved):
            raise SystemExit(f"{args.design}: the grade has no {moved}")
        sdc.append(moved)
    design["flow"]["sdc"] = sdc

    # The bench runs at most twelve times, so more tests go at the end of a run. A run whose
    # +test= lists several starts each with a phase of its own, so appending leaves its own
    # tests cycle for cycle as they were.
    runs = design["bench"]["plusargs"]
    for run, tests in args.bench_extend:
        if run not in runs:
            raise SystemExit(f"{args.design}: the bench has no run '{run}'")
        words = run.split()
        listed = [index for index, word in enumerate(words) if word.startswith("+test=") and "," in word]
        if len(listed) != 1:
            raise SystemExit(f"{args.design}: run '{run}' has no +test= with a list of tests")
        words[listed[0]] += "," + tests
        runs[runs.index(run)] = " ".join(words)

    with open(args.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
