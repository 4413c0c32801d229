#!/usr/bin/env python3
"""Functional ECO of a routed partition, from two synthesized netlists.

    eco_patch.py edits --frozen SYNTH.v --eco SYNTH.v --layout FINAL.v --lef LEF... -o EDITS.tcl
    eco_patch.py verify --eco SYNTH.v --layout FINAL.v --lef LEF... --liberty LIB... [--skip PATTERN]...
    eco_patch.py compare --frozen FINAL.def --eco FINAL.def [--except PATTERN]...

edits writes the odb edits that rebuild, in the routed database, the fan-in
cone of every endpoint that is new in the ECO netlist or whose cone differs
from the frozen netlist's. verify compares every endpoint of the patched
layout's netlist with the ECO netlist by the same random simulation. compare
checks that a patched layout kept the outline, the pins and the place of
every cell that both layouts hold.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

PREFIX = "eco_"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


# Library

def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: dir}}."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def function_of(master):
    """Logic function of a cell: its name without drive strength and flavor."""
    base = CELL_SUFFIX.sub("", master)
    return re.sub(r"x\d+[a-z0-9]*$|xp\d+$", "", base)


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return CELL_SUFFIX.search(master) is None


def clock_pin(master, pin):
    return pin == "CLK" or (is_macro(master) and pin == "clk")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:]")


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.lef_pins = lef_pins
        self._parse(open(path).read())
        self._link()

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token[1:] if token.startswith("\\") else token)
        if statement and statement != ["endmodule"]:
            self._statement([word for word in statement if word != "endmodule"])

    def _statement(self, words):
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] == "module":
            return
        if words[0] in ("input", "output", "inout", "wire"):
            kind = words[0]
            rest = words[1:]
            bits = [None]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                step = 1 if high >= low else -1
                bits = list(range(high, low - step, -step))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                expanded = [name] if bits == [None] else [f"{name}[{bit}]" for bit in bits]
                self.widths[name] = expanded
                if kind == "input":
                    self.inputs.extend(expanded)
                elif kind == "output":
                    self.outputs.extend(expanded)
                elif kind == "inout":
                    raise SystemExit(f"{self.path}: inout port {name} is not handled")
            return
        if words[0] == "assign":
            raise SystemExit(f"{self.path}: assign statements are not handled")
        master, name = words[0], words[1]
        pins = {}
        at = 3
        while at < len(words) - 1:
            if words[at] != ".":
                at += 1
                continue
            pin = words[at + 1]
            depth = 0
            end = at + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = words[at + 3:end]
            at = end + 1
        self.cells[name] = (master, pins)

    def _bits(self, words):
        """Net bits of one connection, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            item = []
            for word in words[1:-1]:
                if word == ",":
                    bits.extend(self._bits(item))
                    item = []
                else:
                    item.append(word)
            return bits + self._bits(item)
        if re.match(r"\d+'", words[0]):
            raise SystemExit(f"{self.path}: constant {words[0]} is not handled")
        if len(words) == 4 and words[1] == "[":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) == 1:
            return self.widths.get(words[0], [words[0]])
        raise SystemExit(f"{self.path}: connection {' '.join(words)} is not handled")

    def _link(self):
        for name, (master, connections) in self.cells.items():
            if master not in self.lef_pins:
                raise SystemExit(f"{self.path}: no LEF for {master}")
            directions = self.lef_pins[master]
            pins = {}
            for pin, words in connections.items():
                bits = self._bits(words)
                if len(bits) == 1 and pin in directions:
                    pins[pin] = bits[0]
                    continue
                width = len([other for other in directions if other.startswith(pin + "[")])
                if width != len(bits):
                    raise SystemExit(f"{self.path}: {name}.{pin} has {len(bits)} bits, LEF {width}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)

    def output_pins(self, name):
        master, pins = self.cells[name]
        directions = self.lef_pins[master]
        return [pin for pin in pins if directions.get(pin) == "OUTPUT"]

    def input_pins(self, name):
        master, pins = self.cells[name]
        directions = self.lef_pins[master]
        return sorted(pin for pin in pins if directions.get(pin) != "OUTPUT")

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return is_register(master) or is_clock_gate(master) or is_macro(master)

    def endpoints(self):
        """{(cell, pin) or ("", port): net} of every endpoint but clock pins."""
        ends = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin in self.input_pins(name):
                if not clock_pin(master, pin):
                    ends[(name, pin)] = pins[pin]
        for port in self.outputs:
            ends[("", port)] = port
        return ends

    def clock_source(self, name):
        """Port or clock gate that drives a cell's clock pin, through buffers."""
        master, pins = self.cells[name]
        net = pins.get("CLK", pins.get("clk"))
        while net is not None:
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None:
                return None
            if driver == "":
                return pin
            driver_master, driver_pins = self.cells[driver]
            if function_of(driver_master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = driver_pins["A"]
            else:
                return driver
        return None


def register_key(name):
    """Register name without the synthesis suffix that tells its flop kind."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


# Cone values

def read_liberty_functions(paths):
    """Output functions of every cell: {master: {pin: expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(expression, inputs):
    """Python lambda over bit vectors for a Liberty function."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", expression)
    at = 0

    def peek():
        return words[at] if at < len(words) else None

    def take():
        nonlocal at
        at += 1
        return words[at - 1]

    def binary(operators, operand, symbol):
        text = operand()
        while peek() in operators:
            take()
            text = f"({text} {symbol} {operand()})"
        return text

    def unary():
        word = take()
        if word == "!":
            text = f"(mask ^ {unary()})"
        elif word == "(":
            text = either()
            if take() != ")":
                raise SystemExit(f"unbalanced function {expression!r}")
        elif word == "0":
            text = "0"
        elif word == "1":
            text = "mask"
        elif word in inputs:
            text = f"v[{word!r}]"
        else:
            raise SystemExit(f"function {expression!r} names {word}, not an input")
        while peek() == "'":
            take()
            text = f"(mask ^ {text})"
        return text

    def conjunction():
        return binary(("*", "&"), unary, "&")

    def exclusive():
        return binary(("^",), conjunction, "^")

    def either():
        return binary(("+", "|"), exclusive, "|")

    body = either()
    if at != len(words):
        raise SystemExit(f"function {expression!r} is not understood")
    return eval(f"lambda v, mask: {body}")


class Simulation:
    """Values of every net under the same random leaf values in both
    netlists. A leaf (a register output, an input port or a macro output)
    gets the same vector under the same name, so two nets whose cones compute
    the same function of the same leaves get the same vector. Unequal vectors
    prove a difference; equal ones are checked by the equivalence run."""

    def __init__(self, functions, width=4096):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}
        self.leaves = {}
        quarter = width // 4
        self.low = (1 << quarter) - 1
        self.high_bias = ((1 << quarter) - 1) << quarter

    def leaf(self, name):
        if name not in self.leaves:
            seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=16).digest(), "little")
            draw = random.Random(seed)
            uniform, a, b, c, d, e, f = (draw.getrandbits(self.width) for _ in range(7))
            sparse = a & b & c
            dense = d | e | f
            # a quarter of the patterns hold leaves mostly low, a quarter
            # mostly high, so that wide AND and OR terms also see both values
            value = (uniform & ~(self.low | self.high_bias)) | (sparse & self.low) | (dense & self.high_bias)
            self.leaves[name] = value & self.mask
        return self.leaves[name]

    def evaluator(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"no Liberty function for {master}/{pin}")
            self.compiled[key] = compile_function(expression, inputs)
        return self.compiled[key]

    def run(self, netlist, leaf_names):
        values = {}
        mask = self.mask

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver, pin = netlist.drivers.get(net, (None, None))
                if driver is None:
                    values[net] = self.leaf(f"undriven {netlist.path} {net}")
                    stack.pop()
                    continue
                if driver == "":
                    values[net] = self.leaf(f"port {pin}")
                    stack.pop()
                    continue
                if netlist.is_leaf_cell(driver):
                    values[net] = self.leaf(f"cell {leaf_names(driver)} {pin}")
                    stack.pop()
                    continue
                master, pins = netlist.cells[driver]
                inputs = netlist.input_pins(driver)
                missing = [pins[name] for name in inputs if pins[name] not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 10 * len(netlist.cells) + 10:
                        raise SystemExit(f"{netlist.path}: combinational loop at {net}")
                    continue
                function = self.evaluator(master, pin, inputs)
                values[net] = function({name: values[pins[name]] for name in inputs}, mask) & mask
                stack.pop()

        for net in list(netlist.drivers):
            visit(net)
        for net in list(netlist.loads):
            visit(net)
        return values


# Edit list

def tcl_word(text):
    return "{" + text + "}"


class EditList:
    def __init__(self, frozen, eco, layout, functions):
        self.frozen = frozen
        self.eco = eco
        self.layout = layout
        self.lines = []
        self.realized = {}
        self.cell_count = 0
        self.net_count = 0
        self.counts = defaultdict(int)
        self.new_registers = []

        self.frozen_names = {}
        by_key = defaultdict(list)
        for name in frozen.cells:
            if is_register(frozen.cells[name][0]):
                by_key[register_key(name)].append(name)
        for name, (master, pins) in eco.cells.items():
            if not eco.is_leaf_cell(name):
                continue
            if name in frozen.cells:
                self.frozen_names[name] = name
            elif is_register(master) and len(by_key.get(register_key(name), [])) == 1:
                self.frozen_names[name] = by_key[register_key(name)][0]

        simulation = Simulation(functions)
        self.frozen_signatures = simulation.run(frozen, lambda name: name)
        self.eco_signatures = simulation.run(eco, lambda name: self.frozen_names.get(name, PREFIX + name))

        # Nets that the routed database carries, by their values in its own
        # netlist: repair may have turned a gate's output around behind
        # inverters while the gate kept its name. Leaves come first, so that
        # a buffered leaf is taken at its source, and buffers are passed by.
        layout_values = simulation.run(layout, lambda name: name)
        self.reusable = {}
        gates = {}
        for net, value in layout_values.items():
            driver, pin = layout.drivers.get(net, (None, None))
            if driver is None:
                continue
            if driver == "":
                self.reusable.setdefault(value, f"[eco_port_net {tcl_word(pin)}]")
                continue
            if layout.is_leaf_cell(driver):
                self.reusable.setdefault(value, f"[eco_pin_net {tcl_word(driver)} {tcl_word(pin)}]")
            elif function_of(layout.cells[driver][0]) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                gates.setdefault(value, f"[eco_pin_net {tcl_word(driver)} {pin}]")
        for value, expression in gates.items():
            self.reusable.setdefault(value, expression)

    def emit(self, line):
        self.lines.append(line)

    def net_of_leaf(self, cell, pin):
        if cell in self.frozen_names:
            return f"[eco_pin_net {tcl_word(self.frozen_names[cell])} {tcl_word(pin)}]"
        return f"$eco_net({self.leaf_net(cell, pin)})"

    def leaf_net(self, cell, pin):
        key = (cell, pin)
        if key not in self.realized:
            self.net_count += 1
            self.realized[key] = self.net_count
            self.emit(f"set eco_net({self.net_count}) [eco_new_net {PREFIX}net_{self.net_count}]")
        return self.realized[key]

    def realize(self, net):
        """Tcl expression of the database net that carries an ECO net."""
        if net in self.realized:
            return f"$eco_net({self.realized[net]})"
        driver, pin = self.eco.drivers.get(net, (None, None))
        if driver is None:
            raise SystemExit(f"{self.eco.path}: net {net} has no driver")
        if driver == "":
            return f"[eco_port_net {tcl_word(pin)}]"
        if self.eco.is_leaf_cell(driver):
            return self.net_of_leaf(driver, pin)
        value = self.eco_signatures[net]
        if value in self.reusable:
            self.counts["reused_nets"] += 1
            return self.reusable[value]
        master, pins = self.eco.cells[driver]
        inputs = {name: self.realize(pins[name]) for name in self.eco.input_pins(driver)}
        self.cell_count += 1
        cell = f"{PREFIX}cell_{self.cell_count}"
        self.emit(f"set cell [eco_new_cell {cell} {master}]")
        for name, expression in inputs.items():
            self.emit(f"eco_connect $cell {name} {expression}")
        for output in self.eco.output_pins(driver):
            self.net_count += 1
            self.realized[pins[output]] = self.net_count
            self.emit(f"set eco_net({self.net_count}) [eco_new_net {PREFIX}net_{self.net_count}]")
            self.emit(f"eco_connect $cell {output} $eco_net({self.net_count})")
        return f"$eco_net({self.realized[net]})"

    def build(self):
        frozen_ends = self.frozen.endpoints()
        eco_ends = self.eco.endpoints()

        for name, (master, pins) in self.eco.cells.items():
            if not self.eco.is_leaf_cell(name) or name in self.frozen_names:
                continue
            if not is_register(master):
                raise SystemExit(f"new clock gate or macro {name} is not handled")
            self.new_registers.append(name)

        for name in self.frozen_names.values():
            if name not in self.layout.cells:
                raise SystemExit(f"{name} is missing from the layout")
        for eco_name, name in self.frozen_names.items():
            eco_master = self.eco.cells[eco_name][0]
            frozen_master = self.frozen.cells[name][0]
            if function_of(eco_master) != function_of(frozen_master):
                raise SystemExit(f"{name} changes from {frozen_master} to {eco_master}")
            eco_clock = self.eco.clock_source(eco_name)
            frozen_clock = self.frozen.clock_source(name)
            if self.frozen_names.get(eco_clock, eco_clock) != frozen_clock:
                raise SystemExit(f"{name} changes clock from {frozen_clock} to {eco_clock}")

        removed = sorted(set(name for name in self.frozen.cells if self.frozen.is_leaf_cell(name))
                         - set(self.frozen_names.values()))
        for name in removed:
            if not is_register(self.frozen.cells[name][0]):
                raise SystemExit(f"removed clock gate or macro {name} is not handled")

        changed = []
        for key, net in sorted(eco_ends.items()):
            cell, pin = key
            frozen_key = (self.frozen_names.get(cell, cell), pin) if cell else key
            if cell and cell not in self.frozen_names:
                changed.append((key, "new"))
            elif frozen_key not in frozen_ends:
                raise SystemExit(f"endpoint {cell}/{pin} has no frozen counterpart")
            elif self.frozen_signatures[frozen_ends[frozen_key]] != self.eco_signatures[net]:
                changed.append((key, "changed"))
        if not changed and not removed:
            raise SystemExit("the two netlists have the same cones: nothing to patch")

        self.emit("# New registers")
        for name in self.new_registers:
            master = self.eco.cells[name][0]
            self.emit(f"eco_new_register {tcl_word(name)} {master} {{{' '.join(tcl_word(n) for n in self.clock_peers(name))}}}")
            for output in self.eco.output_pins(name):
                self.emit(f"eco_connect [eco_cell {tcl_word(name)}] {output} $eco_net({self.leaf_net(name, output)})")

        self.emit("")
        self.emit("# Cones of new and changed endpoints")
        for (cell, pin), kind in changed:
            self.counts[f"{kind}_endpoints"] += 1
            self.emit(f"# {kind} {cell + '/' if cell else ''}{pin}")
            expression = self.realize(eco_ends[(cell, pin)])
            if not cell:
                self.emit(f"eco_drive_port {tcl_word(pin)} {expression}")
            elif kind == "new":
                self.emit(f"eco_connect [eco_cell {tcl_word(cell)}] {pin} {expression}")
            else:
                self.emit(f"eco_reconnect {tcl_word(self.frozen_names[cell])} {pin} {expression}")

        if removed:
            self.emit("")
            self.emit("# Registers that the ECO netlist no longer has")
        for name in removed:
            self.emit(f"eco_remove_register {tcl_word(name)}")
        self.counts["removed_registers"] = len(removed)
        self.counts["new_registers"] = len(self.new_registers)
        self.counts["new_cells"] = self.cell_count
        return changed

    def clock_peers(self, name):
        """Existing registers on the new register's clock: those that its
        cone reads or that read it, else those of the deepest level of its
        hierarchy that has any."""
        clock = self.eco.clock_source(name)

        def peer(other):
            return (other != name and other in self.frozen_names
                    and is_register(self.eco.cells[other][0])
                    and self.eco.clock_source(other) == clock)

        connected = set(self.cone_cells(self.eco.cells[name][1]["D"], backward=True))
        for output in self.eco.output_pins(name):
            connected.update(self.cone_cells(self.eco.cells[name][1][output], backward=False))
        near = sorted(other for other in connected if peer(other))
        if not near:
            peers = [other for other in self.frozen_names if peer(other)]
            scopes = name.split(".")[:-1]
            while scopes and not near:
                prefix = ".".join(scopes) + "."
                near = sorted(other for other in peers if other.startswith(prefix))
                scopes.pop()
            near = near or sorted(peers)
        if not near:
            raise SystemExit(f"no existing register shares the clock of {name}")
        return [self.frozen_names[other] for other in near[:200]]

    def cone_cells(self, net, backward):
        """Leaf cells that a net's cone reads, or that read the net."""
        found = set()
        seen = set()
        queue = [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if backward:
                driver, pin = self.eco.drivers.get(net, (None, None))
                cells = [driver] if driver else []
            else:
                cells = [cell for cell, pin in self.eco.loads.get(net, [])]
            for cell in cells:
                if self.eco.is_leaf_cell(cell):
                    found.add(cell)
                    continue
                pins = self.eco.cells[cell][1]
                names = self.eco.input_pins(cell) if backward else self.eco.output_pins(cell)
                queue.extend(pins[pin] for pin in names)
        return found


def run_edits(args):
    lef_pins = read_lef_pins(args.lef)
    frozen = Netlist(args.frozen, lef_pins)
    eco = Netlist(args.eco, lef_pins)
    if sorted(frozen.inputs) != sorted(eco.inputs) or sorted(frozen.outputs) != sorted(eco.outputs):
        raise SystemExit("the ECO netlist changes the ports")
    functions = read_liberty_functions(args.liberty)
    layout = Netlist(args.layout, lef_pins)
    edits = EditList(frozen, eco, layout, functions)
    changed = edits.build()
    with open(args.output, "w") as output:
        output.write(f"# ECO edits from {args.eco} against {args.frozen}\n\n")
        output.write("\n".join(edits.lines) + "\n")
    summary = ", ".join(f"{key} {value}" for key, value in sorted(edits.counts.items()))
    print(f"eco_patch: {summary}")
    if args.endpoints:
        with open(args.endpoints, "w") as listing:
            for (cell, pin), kind in changed:
                listing.write(f"{kind} {cell + '/' if cell else ''}{pin}\n")
    return 0


def run_verify(args):
    """Endpoint by endpoint, the routed netlist against the netlist it was
    patched from, under the same random leaf values."""
    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    eco = Netlist(args.eco, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    simulation = Simulation(functions)
    by_key = {register_key(name): name for name in layout.cells if is_register(layout.cells[name][0])}

    def layout_name(name):
        if name in layout.cells:
            return name
        return by_key.get(register_key(name), name)

    eco_values = simulation.run(eco, layout_name)
    layout_values = simulation.run(layout, lambda name: name)
    layout_ends = layout.endpoints()
    faults = []
    compared = 0
    for (cell, pin), net in sorted(eco.endpoints().items()):
        if any(fnmatch.fnmatchcase(f"{cell}/{pin}" if cell else pin, pattern) for pattern in args.skip):
            continue
        compared += 1
        key = (layout_name(cell), pin) if cell else ("", pin)
        if key not in layout_ends:
            faults.append(f"{cell}/{pin} is missing from the layout")
        elif eco_values[net] != layout_values[layout_ends[key]]:
            faults.append(f"{cell + '/' if cell else ''}{pin} differs")
    print(f"eco_patch: {compared} endpoints compared, {len(faults)} differ")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


# Layout comparison

def read_def(path):
    """Die area, components {name: (master, status, x, y, orient)} and pins."""
    die = None
    cells = {}
    pins = {}
    section = None
    pin_name = None
    pin_shape = []
    with open(path) as layout:
        statement = []
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = " ".join(words[1:])
            if words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = statement[1], statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER", "LOCKED", "FIRM"):
                        place = (word, statement[index + 2], statement[index + 3], statement[index + 5])
                cells[name.replace("\\", "")] = (master,) + (place or ("UNPLACED", "", "", ""))
            elif section == "PINS":
                if statement[0] == "-":
                    if pin_name:
                        pins[pin_name] = " ".join(pin_shape)
                    pin_name = statement[1]
                    pin_shape = []
                pin_shape.extend(word for word in statement if word not in ("-",))
            statement = []
        if pin_name:
            pins[pin_name] = " ".join(pin_shape)
    return die, cells, pins


def run_compare(args):
    frozen_die, frozen_cells, frozen_pins = read_def(args.frozen)
    eco_die, eco_cells, eco_pins = read_def(args.eco)
    faults = []
    if frozen_die != eco_die:
        faults.append(f"die area {frozen_die} became {eco_die}")
    if frozen_pins != eco_pins:
        changed = sorted(name for name in set(frozen_pins) | set(eco_pins)
                         if frozen_pins.get(name) != eco_pins.get(name))
        faults.append(f"{len(changed)} pins differ, first {changed[0]}")

    def excepted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.except_)

    common = [name for name in frozen_cells if name in eco_cells and not excepted(name)]
    moved = [name for name in common if frozen_cells[name][1:] != eco_cells[name][1:]]
    resized = [name for name in common if frozen_cells[name][0] != eco_cells[name][0]]
    macros = [name for name in common if is_macro(frozen_cells[name][0])]
    removed = [name for name in frozen_cells if name not in eco_cells and not excepted(name)]
    added = [name for name in eco_cells if name not in frozen_cells and not excepted(name)]
    for name in moved[:10]:
        faults.append(f"{name} moved from {frozen_cells[name][1:]} to {eco_cells[name][1:]}")
    print(f"cells in both {len(common)}, macros {len(macros)}, moved {len(moved)}, "
          f"resized {len(resized)}, only in frozen {len(removed)}, only in ECO {len(added)}")
    print(f"die area {'same' if frozen_die == eco_die else 'differs'}, "
          f"pins {len(eco_pins)} {'same' if frozen_pins == eco_pins else 'differ'}")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    edits = commands.add_parser("edits")
    edits.add_argument("--frozen", required=True)
    edits.add_argument("--eco", required=True)
    edits.add_argument("--layout", required=True)
    edits.add_argument("--lef", nargs="+", required=True)
    edits.add_argument("--liberty", nargs="+", required=True)
    edits.add_argument("--endpoints")
    edits.add_argument("-o", "--output", required=True)
    verify = commands.add_parser("verify")
    verify.add_argument("--eco", required=True)
    verify.add_argument("--layout", required=True)
    verify.add_argument("--lef", nargs="+", required=True)
    verify.add_argument("--liberty", nargs="+", required=True)
    verify.add_argument("--skip", action="append", default=[])
    compare = commands.add_parser("compare")
    compare.add_argument("--frozen", required=True)
    compare.add_argument("--eco", required=True)
    compare.add_argument("--except", dest="except_", action="append", default=[])
    args = parser.parse_args(argv)
    sys.setrecursionlimit(100000)
    if args.command == "edits":
        return run_edits(args)
    if args.command == "verify":
        return run_verify(args)
    return run_compare(args)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
