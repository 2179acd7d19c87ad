#!/usr/bin/env python3
import argparse
import json


def moved(path, source):
    if path.split("/")[0] in ("rtl", "tb", "model") or path.startswith("tests/cases"):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Design description that reads its sources from the patched copy.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder with the patched rtl/, tb/, model/ and tests/cases/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["model"] = moved(design["model"], args.source)
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path, args.source) for path in design["bench"][key]]

    # The lead's runs join the refresh run, since the bench holds at most 12 runs.
    plusargs = design["bench"]["plusargs"]
    if "+test=refresh" not in plusargs:
        raise SystemExit(f"{args.design}: no +test=refresh run to join the lead's runs to")
    plusargs[plusargs.index("+test=refresh")] = "+test=refresh,refresh_lead"

    with open(args.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
