#!/usr/bin/env python3
"""Holds the placed partition and top, and the layout settings, to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
ROW_PIECE_MIN = 14.0
ROW_HEIGHT = 0.27
M4_PITCH_NM = 48
PARTITION_TRACK_NM = 192
STRIPE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
SCAN_ENABLE_FANOUT = 16
STRIPE_CHAINS = ["clk", "clk", "clk", "ring_clk"]
TOP_CHAINS = ["clk", "ring_clk"]
TOP_PIN_SIDES = [("pix_", "west"), ("det_", "east"), ("shift_", "east"), ("clk", "south"), ("ring_", "south"),
                 ("rst_n", "south"), ("scan_", "south")]

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

failures = []
listed_keys = set()


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def check_listed(condition, message, key):
    """A target whose miss signoff/pending may list under key: listed, it must still fail."""
    if key in listed_keys:
        print(("FAIL  " if condition else "MISS  ") + message + f" (listed in signoff/pending as {key})")
        if condition:
            failures.append(f"{message}: the pending row {key} no longer fails")
    else:
        check(condition, message)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set), "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["micron"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = [number / design["micron"] for number in numbers]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, y))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    micron = design["micron"]
    design["rows"] = [[value / micron for value in row] for row in design["rows"]]
    return design


def parse_statement(design, section, words):
    micron = design["micron"]
    name = words[1]
    if section == "COMPONENTS":
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (float(words[at + 2]) / micron, float(words[at + 3]) / micron, words[at + 5])
        else:
            place = None
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        at = words.index("PLACED") if "PLACED" in words else (words.index("FIXED") if "FIXED" in words else None)
        place = (float(words[at + 2]) / micron, float(words[at + 3]) / micron) if at else None
        design["pins"][name] = {"net": words[words.index("NET") + 1], "layers": layers, "place": place,
                                "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
    elif section == "NETS":
        # connections only: a routed net's wires follow its first "+"
        connections = words[:words.index("+")] if "+" in words else words
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design["special_layers"][name].add(words[index + 1])


def box(design, masters, name):
    component = design["components"][name]
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def plain(name):
    return name.replace("\\", "")


def settings(*names):
    values = {}
    for name in names:
        for line in open(os.path.join(FLOW, name)):
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


class Netlist:
    """Connections of a placed DEF, with pin directions from the LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        return self.masters.get(self.master(instance), {}).get("pins", {}).get(pin, "")

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_source(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            ports = [pin for inst, pin in self.design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None:
                return ""
            for clock_pin in ("CLK", "A"):
                if (driver[0], clock_pin) in self.net_of:
                    net = self.net_of[(driver[0], clock_pin)]
                    break
            else:
                return ""
        return ""

    def reaches(self, net, target):
        """Whether a net reaches a pin through buffers and inverters alone."""
        pending = [net]
        while pending:
            connections = self.design["nets"].get(pending.pop(), [])
            if target in connections:
                return True
            pending += [self.net_of.get((instance, "Y")) for instance, pin in connections
                        if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", self.master(instance))]
        return False

    def followers(self, net):
        """Scan inputs and ports that a net reaches through buffers and inverters alone."""
        found = []
        pending = [net]
        while pending:
            for instance, pin in self.design["nets"].get(pending.pop(), []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif re.match(r"(BUF|INV|HB)", self.master(instance)) and pin == "A":
                    pending.append(self.net_of.get((instance, "Y")))
        return found


def check_scan(design, masters, chains, first_port, label):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters.get(component["master"], {}).get("pins", {})}
    stitched = set()
    for index, clock in enumerate(chains):
        port = first_port + index
        flops = []
        heads = netlist.followers(netlist.port_net.get(f"scan_in[{port}]"))
        current = heads[0] if len(heads) == 1 else None
        while current and current[0] != "PIN" and current[0] not in flops:
            flops.append(current[0])
            following = [item for item in netlist.followers(netlist.net_of.get((current[0], "QN")))
                         if item[1] == "SI" or item[1].startswith("scan_out")]
            current = following[0] if len(following) == 1 else None
        ends = current is not None and current == ("PIN", f"scan_out[{port}]")
        check(ends and flops, f"{label}: chain {port} runs from scan_in[{port}] to scan_out[{port}] ({len(flops)} flops)")
        domains = {netlist.clock_source(flop) for flop in flops}
        check(domains == {clock}, f"{label}: chain {port} holds {clock} flops only (found {sorted(domains)})")
        if flops:
            last = flops[-1]
            data = netlist.driver(netlist.net_of.get((last, "D")))
            crossing = data is not None and "CLK" in masters[netlist.master(data[0])]["pins"] \
                and netlist.clock_source(data[0]) != clock
            check("first_stage" not in last and not crossing,
                  f"{label}: chain {port} does not end on a synchronizer's first stage ({plain(last)})")
        stitched.update(flops)
    check(stitched == scan_flops, f"{label}: every scan flop is on a chain ({len(stitched)} of {len(scan_flops)})")

    # scan_en reaches every scan enable through a tree of buffers
    worst = 0
    pending = [netlist.port_net.get("scan_en")]
    enables = 0
    while pending:
        net = pending.pop()
        loads = [item for item in design["nets"].get(net, [])
                 if item[0] != "PIN" and netlist.direction(*item) != "OUTPUT"]
        worst = max(worst, len(loads))
        for instance, pin in loads:
            if pin in ("SE", "scan_en"):
                enables += 1
            elif re.match(r"(BUF|INV|HB)", netlist.master(instance)) and pin == "A":
                pending.append(netlist.net_of.get((instance, "Y")))
    check(worst <= SCAN_ENABLE_FANOUT,
          f"{label}: scan_en tree reaches {enables} enables with fanout {worst} at most (limit {SCAN_ENABLE_FANOUT})")


def check_stripe(folder, masters, layout=None, utilization_key=None):
    values = settings("common/floorplan.tcl", "stripe/config.tcl")
    check(values["stripe_utilization"] == str(UTILIZATION), f"stripe: outline set for {UTILIZATION:.0%} utilization")
    check(values["signal_layers"].split("-")[1] == STRIPE_TOP_LAYER, f"stripe: signal routing up to {STRIPE_TOP_LAYER}")
    check(values["supply_pin_layer"] == STRIPE_TOP_LAYER, f"stripe: supply pins on {STRIPE_TOP_LAYER}")
    halo = float(values["macro_halo"])

    # Utilization at the start of placement
    start = read_def(os.path.join(folder, "floorplan.def"))
    core = [min(row[0] for row in start["rows"]), min(row[1] for row in start["rows"]),
            max(row[2] for row in start["rows"]), max(row[3] for row in start["rows"]) + ROW_HEIGHT]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in start["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith("TAPCELL"):
            cell_area += area
    utilization = cell_area / (core_area - macro_area)
    check_listed(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"stripe: utilization at start {utilization:.1%} (target {UTILIZATION:.0%})", utilization_key)

    # Banks: two rows of eight along the north and south core edges, pins
    # facing a shared channel, backs against a neighbour, the core edge or
    # rows wide enough for taps
    design = read_def(layout or os.path.join(folder, "place.def"))
    banks = {name: box(design, masters, name) for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "BLOCK"}
    check(len(banks) == 16, f"stripe: 16 banks ({len(banks)})")
    for name, edges in banks.items():
        orientation = ORIENTATIONS.get(design["components"][name]["place"][2], "?")
        flush = abs(edges[1] - core[1]) < ROW_HEIGHT or abs(edges[3] - core[3]) < ROW_HEIGHT
        on_track = round(edges[1] * 1000) % M4_PITCH_NM == 0
        row = [other for other in banks.values() if other != edges and abs(other[1] - edges[1]) < 1e-3]
        west = max([other[2] for other in row if other[2] <= edges[0] + 1e-3] + [core[0]])
        east = min([other[0] for other in row if other[0] >= edges[2] - 1e-3] + [core[2]])
        pin_gap, back_gap = (edges[0] - west, east - edges[2]) if orientation == "R0" else (east - edges[2], edges[0] - west)
        check(orientation in ("R0", "MY") and flush and on_track and pin_gap >= ROW_PIECE_MIN
              and (back_gap < 1e-3 or back_gap >= ROW_PIECE_MIN),
              f"stripe: bank {plain(name)} {orientation}, {'on' if flush else 'off'} a core edge, "
              f"{'on' if on_track else 'off'} M4 tracks, pins on a {pin_gap:.1f} um channel, back gap {back_gap:.2f} um")

    # Keep-outs beside the banks
    intruders = 0
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK" or component["place"] is None:
            continue
        cell = box(design, masters, name)
        for edges in banks.values():
            if cell[0] < edges[2] + halo - 1e-3 and cell[2] > edges[0] - halo + 1e-3 \
                    and cell[1] < edges[3] and cell[3] > edges[1]:
                intruders += 1
    check(intruders == 0, f"stripe: no cell within {halo} um beside a bank ({intruders} found)")

    # Pins on the east edge, on the partition's own layers
    die_east = design["die"][2]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    wrong_side = [name for name, pin in signal.items() if pin["place"] is None or abs(pin["place"][0] - die_east) > 0.1]
    check(not wrong_side, f"stripe: all {len(signal)} signal pins on the east edge ({len(wrong_side)} elsewhere)")
    supply_layers = {layer for name, pin in design["pins"].items() if pin["use"] != "SIGNAL" for layer in pin["layers"]}
    check(supply_layers == {STRIPE_TOP_LAYER}, f"stripe: supply pins on {sorted(supply_layers)}")
    grid_layers = set().union(*design["special_layers"].values())
    check(all(int(layer[1:]) <= 6 for layer in grid_layers if layer.startswith("M")),
          f"stripe: grid on {sorted(grid_layers)}")

    check_scan(design, masters, STRIPE_CHAINS, 0, "stripe")


def check_top(folder, masters):
    values = settings("common/floorplan.tcl", "top/config.tcl")
    check(values["signal_layers"].split("-")[1] == TOP_TOP_LAYER, f"top: signal routing up to {TOP_TOP_LAYER}")
    design = read_def(os.path.join(folder, "place.def"))
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(aspect - 2.0) < 0.01, f"top: die {die[2]:.2f} x {die[3]:.2f} um, aspect {aspect:.3f}")

    # Partitions: 0 and 1 west unmirrored, 2 and 3 east mirrored, 12 um channels at most
    partitions = sorted((name for name, component in design["components"].items() if component["master"] == "drv_stripe"),
                        key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    check(len(partitions) == 4, f"top: 4 partitions ({len(partitions)})")
    boxes = {name: box(design, masters, name) for name in partitions}
    middle = (die[0] + die[2]) / 2
    for index, name in enumerate(partitions):
        side = "west" if boxes[name][2] <= middle else "east"
        orientation = ORIENTATIONS.get(design["components"][name]["place"][2], "?")
        expected = ("west", "R0") if index < 2 else ("east", "MY")
        on_track = round(boxes[name][1] * 1000) % PARTITION_TRACK_NM == 0
        check((side, orientation) == expected and on_track,
              f"top: {plain(name)} on the {side} side, {orientation}, origin {'on' if on_track else 'off'} M4 and M6 tracks")
    stacks = {}
    for side in ("west", "east"):
        stack = sorted((boxes[name] for name in partitions if (boxes[name][2] <= middle) == (side == "west")),
                       key=lambda edges: edges[1])
        if len(stack) == 2:
            channel = stack[1][1] - stack[0][3]
            check(0 < channel <= CHANNEL_MAX + 1e-3, f"top: {side} channel {channel:.3f} um (at most {CHANNEL_MAX})")
            stacks[side] = (stack[0][3], stack[1][1], stack[0][0], stack[0][2])
    if len(stacks) == 2:
        column = (stacks["west"][3], stacks["east"][2])
        tables = [name for name, component in design["components"].items() if component["master"].startswith("fakeram")]
        inside = [name for name in tables if column[0] - 1e-3 <= box(design, masters, name)[0]
                  and box(design, masters, name)[2] <= column[1] + 1e-3]
        check(len(tables) == 2 and len(inside) == 2, f"top: both tables in the column ({len(inside)} of {len(tables)})")

        # Pin sides
        regions = {"west": ("x", die[0], stacks["west"][:2]), "east": ("x", die[2], stacks["east"][:2]),
                   "south": ("y", die[1], column)}
        for prefix, side in TOP_PIN_SIDES:
            axis, edge, span = regions[side]
            names = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and name.startswith(prefix)]
            wrong = []
            for name in names:
                x, y = design["pins"][name]["place"]
                along, across = (y, x) if axis == "x" else (x, y)
                if abs(across - edge) > 0.1 or not span[0] <= along <= span[1]:
                    wrong.append(name)
            check(names and not wrong, f"top: {prefix}* pins on the {side} edge in their span ({len(wrong)} of {len(names)} outside)")

    pin_layers = {layer for pin in design["pins"].values() if pin["use"] == "SIGNAL" for layer in pin["layers"]}
    check(all(int(layer[1:]) <= 7 for layer in pin_layers), f"top: signal pins on {sorted(pin_layers)}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        check(TOP_SUPPLY_LAYERS <= layers, f"top: {net} straps on {sorted(TOP_SUPPLY_LAYERS)} (grid on {sorted(layers)})")

    check_scan(design, masters, TOP_CHAINS, 0, "top")

    # Partition chains join the top's ports, through buffers at most
    netlist = Netlist(design, masters)
    for index, name in enumerate(partitions):
        for chain in range(len(STRIPE_CHAINS)):
            port = len(TOP_CHAINS) + len(STRIPE_CHAINS) * index + chain
            joined = (netlist.reaches(netlist.port_net.get(f"scan_in[{port}]"), (name, f"scan_in[{chain}]"))
                      and netlist.reaches(netlist.net_of.get((name, f"scan_out[{chain}]")), ("PIN", f"scan_out[{port}]")))
            check(joined, f"top: scan_in[{port}] and scan_out[{port}] reach {plain(name)} chain {chain}")


def check_same_macros(layout, reference, masters, label):
    """Every macro (banks, tables, partitions) placed as in another build."""
    design = read_def(layout)
    before = read_def(reference)
    macros = lambda d: {name: (c["master"], c["place"]) for name, c in d["components"].items()
                        if masters.get(c["master"], {}).get("class") == "BLOCK"}
    now, then = macros(design), macros(before)
    moved = sorted(name for name in set(now) | set(then) if now.get(name) != then.get(name))
    check(now and not moved, f"{label}: {len(now)} macros placed as in {reference} ({len(moved)} differ"
          + (f", such as {plain(moved[0])})" if moved else ")"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stripe", help="build folder of the partition")
    parser.add_argument("--stripe-def", help="placed or routed DEF of the partition, in place of place.def in its folder; "
                        "the utilization at start is still read from the folder's floorplan.def")
    parser.add_argument("--top", help="build folder of the top")
    parser.add_argument("--views", help="folder of the partition's LEF abstract")
    parser.add_argument("--utilization-key", help="key of signoff/pending that may list a miss of the partition's "
                        "utilization at start")
    parser.add_argument("--stripe-macros-as", help="DEF of another build of the partition whose bank placement must be kept")
    parser.add_argument("--top-macros-as", help="DEF of another build of the top whose table and partition placement "
                        "must be kept, channels included")
    args = parser.parse_args()

    lefs = [os.path.join(KIT, name) for name in KIT_LEFS]
    if args.views:
        lefs.append(os.path.join(args.views, "drv_stripe.lef"))
    masters = read_lef(lefs)
    if args.utilization_key:
        pending = os.path.join(FLOW, "..", "signoff", "pending")
        with open(pending) as handle:
            listed_keys.update(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))
    if args.stripe:
        check_stripe(args.stripe, masters, args.stripe_def, args.utilization_key)
    if args.top:
        check_top(args.top, masters)
    if args.stripe_macros_as:
        check_same_macros(args.stripe_def or os.path.join(args.stripe, "place.def"), args.stripe_macros_as, masters, "stripe")
    if args.top_macros_as:
        check_same_macros(os.path.join(args.top, "place.def"), args.top_macros_as, masters, "top")
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
