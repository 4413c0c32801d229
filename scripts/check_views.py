#!/usr/bin/env python3
"""Check that the hand-off views of one level agree with each other.

python3 scripts/check_views.py --cell NAME --lef LEF --liberty LIB... --netlist V --def DEF

The LEF, every Liberty file, the gate netlist and the routed DEF must have the
same signal pins with the same directions, and the LEF, the Liberty files and
the DEF the same supply pins. The LEF's outline must be the DEF's die area.
"""

import argparse
import re
import sys
from pathlib import Path

# outlines are compared to one database unit of the kit
TOLERANCE_UM = 0.0005


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot be read ({error})") from error


def bus_bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_lef(path, cell):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {cell} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    width, height = float(size.group(1)), float(size.group(2))
    outline = (0 - origin_x, 0 - origin_y, width - origin_x, height - origin_y)

    signals, supplies = {}, set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        signals[name] = direction.group(1).lower()
    if not signals:
        raise ViewError(f"{path}: MACRO {cell} has no signal pins")
    return signals, supplies, outline


def liberty_groups(text):
    """Yield (path, attributes) for every group, path being [(kind, name), ...]."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = [[("root", ""), {}]]
    pending = ""
    for token in re.split(r"([{};])", text):
        if token == "{":
            header = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$", pending)
            if not header:
                raise ViewError(f"unreadable group header {pending.strip()[:60]!r}")
            stack.append([(header.group(1), header.group(2)), {}])
            pending = ""
        elif token == "}":
            if len(stack) == 1:
                raise ViewError("unbalanced braces")
            path = [entry[0] for entry in stack[1:]]
            yield path, stack.pop()[1]
            pending = ""
        elif token == ";":
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\"]*?)\"?\s*$", pending)
            if attribute:
                stack[-1][1][attribute.group(1)] = attribute.group(2)
            pending = ""
        else:
            pending += token
    if len(stack) != 1:
        raise ViewError("unbalanced braces")


def read_liberty(path, cell):
    text = read_text(path)
    types, buses, signals, supplies = {}, {}, {}, set()
    bus_pins = {}
    found = False
    try:
        for path_kinds, attributes in liberty_groups(text):
            kinds = [kind for kind, _ in path_kinds]
            name = path_kinds[-1][1]
            if kinds == ["library", "type"]:
                types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            if len(path_kinds) < 2 or path_kinds[1] != ("cell", cell):
                continue
            found = True
            if kinds == ["library", "cell", "pin"]:
                signals[name] = attributes.get("direction", "").lower()
            elif kinds == ["library", "cell", "pg_pin"]:
                supplies.add(name)
            elif kinds == ["library", "cell", "bus", "pin"]:
                bus_pins.setdefault(path_kinds[2][1], {})[name] = attributes.get("direction", "").lower()
            elif kinds == ["library", "cell", "bus"]:
                buses[name] = (attributes.get("bus_type"), attributes.get("direction", "").lower())
    except (ViewError, KeyError, ValueError) as error:
        raise ViewError(f"{path}: {error}") from error
    if not found:
        raise ViewError(f"{path}: no cell {cell}")
    for bus, (bus_type, direction) in buses.items():
        if bus_type not in types:
            raise ViewError(f"{path}: bus {bus} has no type {bus_type}")
        for bit in bus_bits(bus, *types[bus_type]):
            signals[bit] = bus_pins.get(bus, {}).get(bit) or direction
    missing = sorted(name for name, direction in signals.items() if not direction)
    if missing:
        raise ViewError(f"{path}: pins without a direction: {', '.join(missing[:5])}")
    return signals, supplies


def read_netlist(path, cell):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+\\?{re.escape(cell)}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {cell}")
    signals = {}
    for declaration in re.finditer(r"(?m)^\s*(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                   module.group(1)):
        direction, bus, first, last, names = declaration.groups()
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            for bit in bus_bits(name, int(first), int(last)) if bus else [name]:
                signals[bit] = direction
    if not signals:
        raise ViewError(f"{path}: module {cell} declares no ports")
    return signals


def read_def(path):
    """The die area in um, and the signal and supply pins of the PINS section."""
    units, die, signals, supplies = None, None, {}, set()
    statement, in_pins = "", False
    try:
        with open(path) as lines:
            for line in lines:
                if not in_pins:
                    if re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS", line):
                        units = float(line.split()[3])
                    elif re.match(r"\s*DIEAREA\b", line):
                        die = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    elif re.match(r"\s*PINS\s+\d+", line):
                        in_pins = True
                    continue
                if re.match(r"\s*END\s+PINS", line):
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.replace("\\", "").split()
                statement = ""
                if words[:1] != ["-"]:
                    continue
                name = words[1]
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    supplies.add(name)
                else:
                    signals[name] = words[words.index("DIRECTION") + 1].lower()
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise ViewError(f"{path}: cannot be read ({error})") from error
    if units is None or die is None or len(die) != 4:
        raise ViewError(f"{path}: no UNITS or no rectangular DIEAREA")
    if not signals:
        raise ViewError(f"{path}: no PINS")
    return tuple(value / units for value in die), signals, supplies


def compare_pins(name, reference, other, faults):
    for pin in sorted(reference.keys() - other.keys()):
        faults.append(f"{name}: no pin {pin}")
    for pin in sorted(other.keys() - reference.keys()):
        faults.append(f"{name}: pin {pin} not in the LEF")
    for pin in sorted(reference.keys() & other.keys()):
        if reference[pin] != other[pin]:
            faults.append(f"{name}: {pin} is {other[pin]}, the LEF has {reference[pin]}")


def compare_supplies(name, reference, other, faults):
    if reference != other:
        faults.append(f"{name}: supply pins {sorted(other)}, the LEF has {sorted(reference)}")


def check(arguments):
    faults = []
    signals, supplies, outline = read_lef(arguments.lef, arguments.cell)
    for liberty in arguments.liberty:
        liberty_signals, liberty_supplies = read_liberty(liberty, arguments.cell)
        compare_pins(liberty, signals, liberty_signals, faults)
        compare_supplies(liberty, supplies, liberty_supplies, faults)
    compare_pins(arguments.netlist, signals, read_netlist(arguments.netlist, arguments.cell), faults)
    die, def_signals, def_supplies = read_def(arguments.def_file)
    compare_pins(arguments.def_file, signals, def_signals, faults)
    compare_supplies(arguments.def_file, supplies, def_supplies, faults)
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(outline, die)):
        faults.append(f"{arguments.lef}: outline {outline} um, the DEF's die area is {die} um")
    return faults, len(signals), len(supplies), outline


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args(argv)
    try:
        faults, signal_count, supply_count, outline = check(arguments)
    except ViewError as error:
        print(f"check_views: {arguments.cell}: {error}")
        return 1
    if faults:
        for fault in faults[:40]:
            print(f"check_views: {fault}")
        if len(faults) > 40:
            print(f"check_views: and {len(faults) - 40} more")
        print(f"check_views: {arguments.cell}: {len(faults)} disagreement{'' if len(faults) == 1 else 's'}")
        return 1
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    print(f"check_views: {arguments.cell}: {signal_count} signal and {supply_count} supply pins and the "
          f"{width:g} x {height:g} um outline agree in the LEF, {len(arguments.liberty)} Liberty files, "
          f"the netlist and the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
