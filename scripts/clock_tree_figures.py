#!/usr/bin/env python3
"""Holds the flat clock arrivals of every corner and mode to the insertion and skew limits."""

import argparse
import sys
from collections import defaultdict

# Limits of the specification, in ps
INSERTION_MAX = 650.0
PARTITION_SKEW_MAX = 60.0
BLOCK_SKEW_MAX = 120.0


def read_sinks(path):
    """Late latency of each sink by clock and group, with the file's corner and mode."""
    corner = mode = None
    latencies = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) == 5 and words[1] == "corner" and words[3] == "mode":
                    corner, mode = words[2], words[4]
                continue
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: expected clock, edge, group, pin, early and late")
            clock, _, group, pin, _, late = words
            latencies[(clock, group)][pin] = float(late)
    if corner is None or not latencies:
        raise ValueError(f"{path}: no corner line or no sinks")
    return corner, mode, latencies


def report(clock, group, pins, skew_limit):
    """Prints one row of figures and tells whether it meets its limits."""
    least, most = min(pins.values()), max(pins.values())
    skew = most - least
    passed = most <= INSERTION_MAX and skew <= skew_limit
    print(f"  {clock:<9} {group:<10} {len(pins):>6} {least:>8.1f} {most:>8.1f} {skew:>7.1f}  "
          f"insertion {INSERTION_MAX:.0f}, skew {skew_limit:.0f}  {'PASS' if passed else 'FAIL'}")
    if not passed:
        print(f"      latest sink {max(pins, key=pins.get)}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", nargs="+", help="clock_sinks.txt of a flat timing session")
    args = parser.parse_args()

    failures = 0
    for path in args.sinks:
        try:
            corner, mode, latencies = read_sinks(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            failures += 1
            continue

        print(f"{corner} {mode}: late clock latency in ps from the block pin")
        print(f"  {'clock':<9} {'group':<10} {'sinks':>6} {'least':>8} {'most':>8} {'skew':>7}  limits")
        for clock in sorted({clock for clock, _ in latencies}):
            block = {}
            for (name, group), pins in sorted(latencies.items()):
                if name != clock:
                    continue
                block.update(pins)
                # The top's own registers have no skew limit of their own, only that of the block.
                skew_limit = BLOCK_SKEW_MAX if group == "top" else PARTITION_SKEW_MAX
                failures += not report(clock, group, pins, skew_limit)
            failures += not report(clock, "block", block, BLOCK_SKEW_MAX)

    print(f"clock_tree_figures: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
