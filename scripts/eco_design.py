#!/usr/bin/env python3
"""Design descriptions of a patched copy of the sources, pointing at that copy."""

import argparse
import json
import pathlib
import sys

def moved(path, source):
    """The copy's file where the patched copy has one, else the original."""
    return f"{source}/{path}" if pathlib.Path(source, path).exists() else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy of rtl, tb, model and tests")
    parser.add_argument("--run", action="append", default=[], help="bench run added by the change")
    parser.add_argument("--period", type=float, help="clk period in ns, where the copy has its own")
    parser.add_argument("designs", nargs="+", help="DESIGN_JSON=OUTPUT pairs")
    args = parser.parse_args()

    cases = f"{args.source}/tests/cases"
    for pair in args.designs:
        original, _, output = pair.partition("=")
        design = json.loads(pathlib.Path(original).read_text())
        design["files"] = [moved(path, args.source) for path in design["files"]]
        design["model"] = moved(design["model"], args.source)
        bench = design["bench"]
        bench["files"] = [moved(path, args.source) for path in bench["files"]]
        bench["data"] = [moved(path, args.source) for path in bench["data"]]
        if design.get("flow"):
            design["flow"]["sdc"] = [moved(path, args.source) for path in design["flow"]["sdc"]]
        if args.period is not None:
            clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
            if len(clocks) != 1:
                sys.exit(f"{original}: no single clk to give {args.period} ns")
            clocks[0]["period_ns"] = args.period
            clocks[0]["target_ns"] = args.period
        runs = bench["plusargs"] + args.run
        bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]
        for path in design["files"] + bench["files"] + bench["data"]:
            if not path.startswith(args.source):
                sys.exit(f"{output}: {path} is not in the patched copy {args.source}")
        pathlib.Path(output).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
