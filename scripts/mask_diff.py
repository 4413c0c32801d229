#!/usr/bin/env python3
"""Compares two GDS files of a level layer by layer, for a change in metal alone.

Prints each layer that differs, with the cell and via placements and the
area of shapes that differ on it, and fails when a layer other than the routing metals M1 to M9
and their vias V1 to V9 differs.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

LYP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
METAL_MASKS = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names(lyp):
    """Drawing layer names of the kit by GDS layer and datatype."""
    names = {}
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(\S+)\s*/\s*(\d+)\s+(\S+)", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source[1]), int(source[2]))] = name[3]
    return names


def cell_layers(layout, cell, memo):
    """Layers (layer, datatype) on which a cell or its children draw."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def placements(layout, top):
    """Placements in the top cell, as comparable keys with their cells."""
    keys = collections.Counter()
    cells = {}
    for instance in top.each_inst():
        array = instance.cell_inst
        key = (instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))
        keys[key] += 1
        cells[key] = instance.cell
    return keys, cells


def shape_differences(layouts, cells):
    """Area in um2 by layer where two cells' own shapes differ."""
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    found = {}
    for layer, datatype in keys:
        regions = []
        for layout, cell in zip(layouts, cells):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.shapes(index)))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            found[(layer, datatype)] = difference.area() * layouts[0].dbu * layouts[0].dbu
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    names = layer_names(LYP)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f"mask_diff: no cell {args.top} in {path}")
        layouts.append(layout)
    tops = [layout.cell(args.top) for layout in layouts]

    # Placements that are in one file only, and shapes that differ, in the top
    # cell and, once each, in every cell of the same name placed in both
    moved = collections.Counter()
    area = collections.Counter()
    memos = [{}, {}]
    compared = set()
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in compared:
            continue
        compared.add(name)
        pair = [layouts[0].cell(name), layouts[1].cell(name)]
        found = [placements(layout, cell) for layout, cell in zip(layouts, pair)]
        for side, (keys, cells) in enumerate(found):
            other = found[1 - side][0]
            for key, count in keys.items():
                if count != other.get(key, 0):
                    for layer in cell_layers(layouts[side], cells[key], memos[side]):
                        moved[layer] += abs(count - other.get(key, 0))
        for layer, value in shape_differences(layouts, pair).items():
            area[layer] += value
        for key in found[0][0]:
            if key in found[1][0] and layouts[1].has_cell(key[0]):
                pending.append(key[0])

    changed = sorted(set(moved) | set(area))
    lines = ["layer datatype name placements_differing area_differing_um2"]
    metal, base = [], []
    for layer, datatype in changed:
        name = names.get((layer, datatype), names.get((layer, 0), "?")) + ("" if datatype == 0 else f".{datatype}")
        lines.append(f"{layer} {datatype} {name} {moved[(layer, datatype)]} {area[(layer, datatype)]:.4f}")
        (metal if METAL_MASKS.match(name.split(".")[0]) else base).append(name)
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(table)

    print(f"mask_diff: changed metal and via layers: {' '.join(metal) or 'none'}")
    if base:
        print(f"mask_diff: FAIL, base layers changed: {' '.join(base)}")
        return 1
    print("mask_diff: PASS, no base layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
