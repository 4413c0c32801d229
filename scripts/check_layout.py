#!/usr/bin/env python3
"""Holds each routed level to what CI requires of the layout flow.

A level fails on an unconstrained endpoint, a constraint that matched
nothing, an unrouted net, an open supply pin or a broken grid, and on router
violations or negative slack unless signoff/pending lists them.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")


def read_figures(path):
    if not path.is_file():
        raise SystemExit(f"check_layout: {path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            raise SystemExit(f"check_layout: {path}:{number}: cannot read '{line}'")
        try:
            figures[parts[0]] = float(parts[1])
        except ValueError:
            raise SystemExit(f"check_layout: {path}:{number}: '{parts[1]}' is no number")
    return figures


def pending_keys(path):
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(fnmatch.fnmatchcase(f"{level}:{check}", key) for key in keys)


def check_level(folder, level, keys):
    figures = read_figures(folder / "reports" / "final_checks.txt")
    figures.update(read_figures(folder / "reports" / "route_checks.txt"))
    required = ["setup_slack_ps", "hold_slack_ps", "unconstrained_endpoints", "unrouted_nets",
                "open_supply_pins", "grid_faults", "wiring_faults", "router_violations"]
    missing = [name for name in required if name not in figures]
    if missing:
        raise SystemExit(f"check_layout: {level} lacks {', '.join(missing)}")

    unmatched = []
    logs = sorted((folder / "logs").glob("*.log"))
    if not logs:
        raise SystemExit(f"check_layout: no stage logs in {folder / 'logs'}")
    for log in logs:
        unmatched += [f"{log.name}: {line}" for line in log.read_text(errors="replace").splitlines()
                      if UNMATCHED.search(line)]

    failures = []
    for name in ("unconstrained_endpoints", "unrouted_nets", "open_supply_pins", "grid_faults"):
        if figures[name] != 0:
            failures.append(f"{name} {figures[name]:g}")
    if unmatched:
        failures.append(f"{len(unmatched)} constraints matched nothing, first: {unmatched[0]}")
    for name, check in (("wiring_faults", "routing"), ("router_violations", "routing"),
                        ("setup_slack_ps", "slack"), ("hold_slack_ps", "slack")):
        bad = figures[name] < 0 if name.endswith("_ps") else figures[name] != 0
        if bad:
            note = " (listed in signoff/pending)" if listed(keys, level, check) else ""
            print(f"{level}: {name} {figures[name]:g}{note}")
            if not note:
                failures.append(f"{name} {figures[name]:g}")
    for name in required:
        print(f"{level}: {name} {figures[name]:g}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL=FOLDER, such as drv_stripe=build/drv_stripe")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    keys = pending_keys(Path(args.pending))
    failed = False
    for item in args.levels:
        level, _, folder = item.partition("=")
        failures = check_level(Path(folder), level, keys)
        for failure in failures:
            print(f"FAIL {level}: {failure}")
        print(f"{'FAIL' if failures else 'PASS'} {level} layout")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
