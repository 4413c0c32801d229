#!/usr/bin/env python3
"""Static drop of the top's grid from the bumps to the partitions' supply pins."""

# We solve the top's M6 to M9 grid of each supply net as a resistor network.
# Every partition draws its own run's power spread evenly over the nodes of its
# M6 supply pins, where the partition's own drop analysis begins, and every
# cell of the top draws its power at the nearest node of the top's M6 straps.
# The bumps hold their feed points at the supply.

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

import numpy

DISTANCE_UNITS = 1000
TOP_LAYERS = ("M6", "M7", "M8", "M9")
HORIZONTAL = {"M6", "M8"}


def fail(message):
    print(f"grid-drop: FAIL: {message}")
    sys.exit(1)


# Kit resistances: ohm per um at a width from the extraction rules, and ohm
# per cut from the kit's layer settings
def sheet_resistances(rules_path):
    sheet = {}
    lines = open(rules_path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if not match:
            continue
        width = float(re.search(r"width ([\d.]+)", lines[index + 1]).group(1))
        per_um = float(lines[index + 2].split()[3]) * 1000.0
        sheet[f"M{match.group(1)}"] = per_um * width
    for layer in TOP_LAYERS:
        if layer not in sheet:
            fail(f"no resistance for {layer} in {rules_path}")
    return sheet


def cut_resistances(rc_path):
    cuts = {}
    for line in open(rc_path):
        match = re.match(r"set_layer_rc -via (V\d) -resistance ([\d.Ee+-]+)", line.strip())
        if match:
            cuts[match.group(1)] = float(match.group(2)) * 1000.0
    for cut in ("V6", "V7", "V8"):
        if cut not in cuts:
            fail(f"no resistance for {cut} in {rc_path}")
    return cuts


# Supply pins of the partition, in its own coordinates
def partition_pins(lef_path, macro):
    pins = defaultdict(list)
    inside_macro = False
    net = None
    layer = None
    size = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside_macro = words[1] == macro
        elif not inside_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            net = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == net:
            net = None
        elif words[0] == "LAYER" and net:
            layer = words[1]
        elif words[0] == "RECT" and net in ("VDD", "VSS") and layer == "M6":
            pins[net].append(tuple(float(value) for value in words[1:5]))
    if size is None or not pins["VDD"] or not pins["VSS"]:
        fail(f"no M6 supply pins of {macro} in {lef_path}")
    return size, pins


def macro_outlines(lef_path):
    sizes = {}
    name = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if words and words[0] == "MACRO":
            name = words[1]
        elif words and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no macro outline in {lef_path}")
    return sizes


def read_def(def_path, macro):
    vias = {}
    wires = defaultdict(list)
    via_points = defaultdict(list)
    partitions = {}
    places = {}
    masters = {}
    section = None
    net = None
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "VIAS" and not line.rstrip().endswith(";"):
            fail(f"via definition over several lines, which this check does not read: {line.strip()}")
        if section == "VIAS" and words[0] == "-":
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
            if layers and rowcol:
                vias[words[1]] = (layers.group(1), layers.group(2), layers.group(3),
                                  int(rowcol.group(1)) * int(rowcol.group(2)))
            elif set(re.findall(r"\+ RECT (\S+)", line)) & {"V6", "V7", "V8"}:
                fail(f"via {words[1]} between the top layers is drawn by rectangles, which this check does not read")
            else:
                vias[words[1]] = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                place = (int(placed.group(1)) / DISTANCE_UNITS, int(placed.group(2)) / DISTANCE_UNITS)
                places[words[1].replace("\\", "")] = place
                masters[words[1].replace("\\", "")] = (words[2], placed.group(3))
                if words[2] == macro:
                    partitions[words[1]] = (place, placed.group(3))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
                continue
            shape = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \) (.*)", line)
            if not shape or net not in ("VDD", "VSS"):
                continue
            layer, width, kind, x, y, rest = shape.groups()
            x, y = int(x), int(y)
            rest = rest.replace(";", "").strip()
            end = re.match(r"\( (\*|\d+) (\*|\d+) \)", rest)
            if end:
                if layer in TOP_LAYERS and kind == "STRIPE":
                    x2 = x if end.group(1) == "*" else int(end.group(1))
                    y2 = y if end.group(2) == "*" else int(end.group(2))
                    half = int(width) / 2
                    wires[net].append((layer, min(x, x2) - half, min(y, y2) - half,
                                       max(x, x2) + half, max(y, y2) + half, "top"))
            elif rest:
                via_points[net].append((rest.split()[0], x, y))
            else:
                fail(f"special wire not understood: {line.strip()}")
    if not partitions:
        fail(f"no instance of {macro} in {def_path}")
    return vias, wires, via_points, partitions, places, masters


def place_pins(pins, size, partitions):
    placed = defaultdict(list)
    width = size[0]
    for name, ((origin_x, origin_y), orientation) in partitions.items():
        if orientation not in ("N", "FN"):
            fail(f"{name} has orientation {orientation}, which this check does not place")
        for net, rects in pins.items():
            for left, bottom, right, top in rects:
                if orientation == "FN":
                    left, right = width - right, width - left
                placed[net].append(("M6", (origin_x + left) * DISTANCE_UNITS, (origin_y + bottom) * DISTANCE_UNITS,
                                    (origin_x + right) * DISTANCE_UNITS, (origin_y + top) * DISTANCE_UNITS, name))
    return placed


class Network:
    def __init__(self, wires):
        self.wires = wires
        self.nodes = {}
        self.positions = []
        self.owners = []
        self.edges = []
        self.by_line = defaultdict(list)
        for index, (layer, left, bottom, right, top, owner) in enumerate(wires):
            centre = (bottom + top) / 2 if layer in HORIZONTAL else (left + right) / 2
            self.by_line[(layer, round(centre))].append(index)

    def find_wire(self, layer, x, y):
        centre = y if layer in HORIZONTAL else x
        for index in self.by_line.get((layer, round(centre)), []):
            _, left, bottom, right, top, _ = self.wires[index]
            if left <= x <= right and bottom <= y <= top:
                return index
        for index, (wire_layer, left, bottom, right, top, _) in enumerate(self.wires):
            if wire_layer == layer and left <= x <= right and bottom <= y <= top:
                return index
        return None

    def node(self, wire, x, y):
        layer = self.wires[wire][0]
        along = x if layer in HORIZONTAL else y
        key = (wire, along)
        if key not in self.nodes:
            self.nodes[key] = len(self.positions)
            self.positions.append((x / DISTANCE_UNITS, y / DISTANCE_UNITS))
            self.owners.append(self.wires[wire][5])
        return self.nodes[key]

    def pin_spans(self, owner):
        """Landings on each supply pin of a partition, in order along the pin."""
        on_wire = defaultdict(list)
        for (wire, along), node in self.nodes.items():
            if self.wires[wire][5] == owner:
                on_wire[wire].append((along, node))
        spans = []
        for wire, points in on_wire.items():
            layer, left, bottom, right, top, _ = self.wires[wire]
            if layer not in HORIZONTAL:
                fail(f"supply pin of {owner} on {layer} runs across the rows, which this check does not read")
            spans.append((wire, left, right, sorted(points)))
        return spans

    def connect_along_wires(self, sheet):
        on_wire = defaultdict(list)
        for (wire, along), node in self.nodes.items():
            on_wire[wire].append((along, node))
        for wire, points in on_wire.items():
            layer, left, bottom, right, top, _ = self.wires[wire]
            width = (top - bottom) if layer in HORIZONTAL else (right - left)
            points.sort()
            for (first, node_a), (second, node_b) in zip(points, points[1:]):
                length = second - first
                resistance = sheet[layer] * length / width
                self.edges.append((node_a, node_b, 1.0 / max(resistance, 1e-9)))


def solve(count, edges, fixed, loads):
    free = numpy.ones(count, dtype=bool)
    free[list(fixed)] = False
    index = -numpy.ones(count, dtype=int)
    index[free] = numpy.arange(free.sum())
    size = int(free.sum())
    matrix = numpy.zeros((size, size))
    for node_a, node_b, conductance in edges:
        row_a, row_b = index[node_a], index[node_b]
        if row_a >= 0:
            matrix[row_a, row_a] += conductance
        if row_b >= 0:
            matrix[row_b, row_b] += conductance
        if row_a >= 0 and row_b >= 0:
            matrix[row_a, row_b] -= conductance
            matrix[row_b, row_a] -= conductance
    current = numpy.zeros(size)
    for node, amperes in loads.items():
        if index[node] < 0:
            fail("a load sits on a feed point")
        current[index[node]] += amperes
    solution = numpy.linalg.solve(matrix, current)
    residual = numpy.abs(matrix @ solution - current).max()
    if not numpy.isfinite(solution).all() or residual > 1e-9 * max(current.sum(), 1e-12):
        fail(f"the grid's equations have no clean solution (residual {residual:.3g} A)")
    drop = numpy.zeros(count)
    drop[free] = solution
    return drop


def pin_worst(network, spans, per_unit, sheet, drop):
    """Worst drop along a partition's pins, between and beyond the landings."""
    worst = (-1.0, 0.0, 0.0)
    for wire, left, right, points in spans:
        layer, _, bottom, _, top, _ = network.wires[wire]
        ohms_per_unit = sheet[layer] / (top - bottom)
        sag = per_unit * ohms_per_unit
        y = (bottom + top) / 2 / DISTANCE_UNITS
        pieces = [(points[0][0] - left, drop[points[0][1]], points[0][0], -1),
                  (right - points[-1][0], drop[points[-1][1]], points[-1][0], 1)]
        for stub, start, along, sign in pieces:
            value = start + sag * stub * stub / 2
            worst = max(worst, (value, (along + sign * stub) / DISTANCE_UNITS, y))
        for (first, node_a), (second, node_b) in zip(points, points[1:]):
            span = second - first
            if span <= 0:
                continue
            slope = (drop[node_b] - drop[node_a]) / span
            peak = min(max(span / 2 + slope / sag, 0.0), span)
            value = drop[node_a] + slope * peak + sag / 2 * peak * (span - peak)
            worst = max(worst, (value, (first + peak) / DISTANCE_UNITS, y))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--macro", default="drv_stripe")
    parser.add_argument("--config", required=True, help="sign-off configuration with the bumps as power sources")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power check")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the top's own macros")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--rc", required=True, help="the kit's layer RC settings")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power figure's corner, in V")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sheet = sheet_resistances(args.rules)
    cuts = cut_resistances(args.rc)
    size, pins = partition_pins(args.lef, args.macro)
    vias, wires, via_points, partitions, places, masters = read_def(args.def_path, args.macro)
    macro_sizes = {}
    for path in args.macro_lef:
        macro_sizes |= macro_outlines(path)
    pin_wires = place_pins(pins, size, partitions)
    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    top_limit = tomllib.load(open(args.top_limits, "rb"))["limits"]["ir_drop_pct"]
    partition_limit = tomllib.load(open(args.partition_limits, "rb"))["limits"]["ir_drop_pct"]
    sram_mw = tomllib.load(open(args.top_limits, "rb")).get("power", {}).get("macro_mw", {})
    partition_report = json.load(open(args.partition_report))
    partition_mw = partition_report["figures"].get("power_mw")
    partition_drop_pct = partition_report["figures"].get("ir_drop_pct")
    if partition_mw is None or partition_drop_pct is None:
        fail(f"{args.partition_report} gives no power_mw or ir_drop_pct")

    # Top cells' power, with the estimate for each SRAM added
    cell_watts = {}
    with open(args.top_power) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"] or header[-1].strip() != "total_w":
            fail(f"{args.top_power} has an unknown header")
        for line in table:
            name, cell, *_, total = line.rstrip("\n").split("\t")
            watts = float(total) + sram_mw.get(cell, 0.0) / 1000.0
            if cell == args.macro or watts <= 0.0:
                continue
            if name not in places:
                fail(f"{name} has power but no place in {args.def_path}")
            cell_watts[name] = watts

    lines = []
    worst = {}
    passed = True
    for net in ("VDD", "VSS"):
        if net not in sources or not sources[net]:
            fail(f"no power sources for {net} in {args.config}")
        network = Network(wires[net] + pin_wires[net])

        # Vias between the top layers
        reached = set()
        for name, x, y in via_points[net]:
            if name not in vias:
                fail(f"{net} via {name} has no definition in {args.def_path}")
            if vias[name] is None:
                continue
            bottom, cut, top, count = vias[name]
            if bottom not in TOP_LAYERS or top not in TOP_LAYERS:
                continue
            lower = network.find_wire(bottom, x, y)
            upper = network.find_wire(top, x, y)
            if lower is None or upper is None:
                fail(f"{net} via {name} at ({x / DISTANCE_UNITS}, {y / DISTANCE_UNITS}) lands on no {bottom} or {top} wire")
            network.edges.append((network.node(lower, x, y), network.node(upper, x, y), count / cuts[cut]))
            reached.add(network.wires[lower][5])

        # Feed points on the M9 straps
        fixed = set()
        for layer, x, y in sources[net]:
            point = (round(x * DISTANCE_UNITS), round(y * DISTANCE_UNITS))
            wire = network.find_wire(layer, *point)
            if wire is None:
                fail(f"{net} feed point ({x}, {y}) lies on no {layer} wire")
            fixed.add(network.node(wire, *point))
        network.connect_along_wires(sheet)

        # Loads: partitions along their pins, top cells at the nearest top M6 node
        loads = defaultdict(float)
        pin_spans = {}
        owners = numpy.array(network.owners)
        positions = numpy.array(network.positions)
        for name in partitions:
            if name not in reached:
                fail(f"{net}: no via reaches a supply pin of {name}")
            # A partition draws evenly along its pins. Between two landings
            # half of a piece's current goes to each end, and the stubs beyond
            # the first and last landing go wholly to it.
            spans = network.pin_spans(name)
            length = sum(right - left for _, left, right, _ in spans)
            per_unit = partition_mw / 1000.0 / args.supply / length
            for wire, left, right, points in spans:
                alongs = [along for along, _ in points]
                for index, (along, node) in enumerate(points):
                    before = (along - alongs[index - 1]) / 2 if index > 0 else along - left
                    after = (alongs[index + 1] - along) / 2 if index + 1 < len(points) else right - along
                    loads[node] += per_unit * (before + after)
            pin_spans[name] = (spans, per_unit)
        m6_nodes = numpy.array(sorted({index for (wire, _), index in network.nodes.items()
                                       if network.wires[wire][0] == "M6" and network.wires[wire][5] == "top"}))
        if len(m6_nodes) == 0:
            fail(f"{net}: the top has no M6 straps with vias")
        # A macro of the top draws over every M6 node above it
        names = []
        for name, watts in cell_watts.items():
            master, orientation = masters[name]
            if master not in macro_sizes:
                names.append(name)
                continue
            width, height = macro_sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = places[name]
            inside = m6_nodes[(positions[m6_nodes, 0] >= left) & (positions[m6_nodes, 0] <= left + width)
                              & (positions[m6_nodes, 1] >= bottom) & (positions[m6_nodes, 1] <= bottom + height)]
            if len(inside) == 0:
                fail(f"{net}: no M6 node of the top over {name}")
            for node in inside:
                loads[int(node)] += watts / args.supply / len(inside)

        cell_places = numpy.array([places[name] for name in names])
        for start in range(0, len(names), 4096):
            block = cell_places[start:start + 4096]
            distance = ((block[:, None, :] - positions[m6_nodes][None, :, :]) ** 2).sum(axis=2)
            nearest = m6_nodes[distance.argmin(axis=1)]
            for name, node in zip(names[start:start + 4096], nearest):
                loads[int(node)] += cell_watts[name] / args.supply

        drop = solve(len(network.positions), network.edges, fixed, loads)

        # Kirchhoff: what the feed points deliver equals what the loads draw
        delivered = 0.0
        for node_a, node_b, conductance in network.edges:
            if node_a in fixed and node_b not in fixed:
                delivered += conductance * drop[node_b]
            elif node_b in fixed and node_a not in fixed:
                delivered += conductance * drop[node_a]
        drawn = sum(loads.values())
        if abs(delivered - drawn) > 1e-6 * drawn:
            fail(f"{net}: the feed points deliver {delivered:.6f} A against {drawn:.6f} A drawn")

        lines.append(f"{net}: {len(network.positions)} nodes, {len(network.edges)} resistors, "
                     f"{len(fixed)} feed points, {drawn * 1000:.1f} mA drawn")
        net_worst = 0.0
        for name in sorted(partitions):
            spans, per_unit = pin_spans[name]
            volts, x, y = pin_worst(network, spans, per_unit, sheet, drop)
            millivolts = volts * 1000
            net_worst = max(net_worst, millivolts)
            total_pct = millivolts / args.supply / 10 + partition_drop_pct
            lines.append(f"  {name} pins: worst {millivolts:.2f} mV ({millivolts / args.supply / 10:.3f}%) "
                         f"at ({x:.1f}, {y:.1f}); "
                         f"with the partition's own {partition_drop_pct:.3f}%: {total_pct:.3f}%")
        node = m6_nodes[drop[m6_nodes].argmax()]
        millivolts = drop[node] * 1000
        net_worst = max(net_worst, millivolts)
        lines.append(f"  top M6 straps: worst {millivolts:.2f} mV ({millivolts / args.supply / 10:.3f}%) "
                     f"at ({positions[node][0]:.1f}, {positions[node][1]:.1f})")
        worst[net] = net_worst / args.supply / 10
        if worst[net] > top_limit or worst[net] + partition_drop_pct > top_limit + partition_limit:
            passed = False

    summary = ", ".join(f"{net} {pct:.3f}%" for net, pct in worst.items())
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"grid-drop: {verdict}: top grid {summary} against {top_limit}%; "
                 f"with the partition's {partition_drop_pct:.3f}% against {top_limit + partition_limit}% in all")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
