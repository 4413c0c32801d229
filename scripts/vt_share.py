#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist or DEF, against the limit of the specification."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35

# Standard cells of the kit end in their threshold flavor. Taps, fillers and
# decaps are physical cells without logic, so they are not counted, nor are
# macros and partitions.
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def verilog_masters(path):
    masters = Counter()
    design = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            line = line.split("//")[0].strip()
            if not line:
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] == "module":
                design = words[1].split("(")[0]
            elif words[0] not in VERILOG_KEYWORDS and len(words) >= 2:
                masters[words[0]] += 1
    return design, masters


def def_masters(path):
    masters = Counter()
    design = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    return design, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="final netlist (.v) or DEF of a level")
    args = parser.parse_args()

    failures = 0
    for path in args.layouts:
        try:
            design, masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except OSError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        flavors = Counter()
        for master, count in masters.items():
            match = FLAVOR.search(master)
            if match and not PHYSICAL.match(master):
                flavors[match.group(1)] += count
        cells = sum(flavors.values())
        if design is None or cells == 0:
            print(f"FAIL  {path}: no design or no standard cells found")
            failures += 1
            continue
        share = flavors["SL"] / cells
        passed = share <= SLVT_LIMIT
        mix = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("R", "L", "SL", "SRAM") if flavors[flavor])
        print(f"{'PASS' if passed else 'FAIL'}  {design}: SLVT {flavors['SL']} of {cells} cells, {share:.1%} "
              f"(at most {SLVT_LIMIT:.0%}; {mix})")
        if not passed:
            failures += 1

    print(f"vt_share: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
