#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the chain table of the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("clk", "ring_clk")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unexpected text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "constant":
            value = value.replace(" ", "")
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"unexpected text near {text[position:position + 40]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value!r}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_parentheses_after("#")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def skip_parentheses_after(self, opener):
        self.take(opener)
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            span = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()
                if span:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            self.take()
            while True:
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                module.assigns.append((target, source))
                if self.take() == ";":
                    return
        if keyword in ("parameter", "localparam", "defparam", "specify"):
            self.skip_to(";")
            return
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_parentheses_after("#")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind in ("constant", "number"):
            self.take()
            width = re.match(r"(\d*)", value).group(1)
            return [None] * (int(width) if width else 1)
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [(name, index) for index in range(first, last + step, step)]
        self.take("]")
        return [(name, first)]


def net_label(net):
    name, index = net
    return name if index is None else f"{name}[{index}]"


class Design:
    """Connectivity of one module: loads and driver of every net."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if left is not None and right is not None:
                    self.join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            sub = library.get(cell)
            for pin, bits in pins.items():
                count = len(bits)
                for position, net in enumerate(bits):
                    if net is None:
                        continue
                    net = self.find(net)
                    index = count - 1 - position if count > 1 else None
                    if sub is not None:
                        output = sub.directions.get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        self.port_of = {}
        for port in module.ports:
            for net in module.bits(port):
                self.port_of[self.find(net)] = net

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def net(self, name, pin, index=None):
        cell, pins = self.cells[name]
        bits = pins.get(pin, [])
        if not bits:
            return None
        position = len(bits) - 1 - index if index is not None else 0
        net = bits[position]
        return None if net is None else self.find(net)

    def clock_of(self, net, memo):
        """Port that clocks a net through repeaters and gates, and the inversion."""
        start = net
        inverted = False
        seen = set()
        while True:
            if net in memo:
                port, more = memo[net]
                result = (port, inverted ^ more)
                break
            if net in self.port_of and self.module.directions.get(self.port_of[net][0]) == "input":
                result = (net_label(self.port_of[net]), inverted)
                break
            driver = self.driver.get(net)
            if driver is None or net in seen:
                result = (None, inverted)
                break
            seen.add(net)
            name, _, _ = driver
            cell = self.cells[name][0]
            if REPEATER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net(name, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            else:
                result = (None, inverted)
                break
            if net is None:
                result = (None, inverted)
                break
        memo[start] = result
        return result


class ChainError(Exception):
    pass


def next_stop(design, net, chains_of):
    """The chain element fed by a net through repeaters, and the inversions on the way."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = design.port_of.get(net)
        if port is not None and port[0] == "scan_out":
            found.append((("port", port[1]), inverted))
        for name, pin, index in design.loads.get(net, []):
            cell = design.cells[name][0]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append((("flop", name), inverted))
            elif pin == "scan_in" and cell in chains_of:
                found.append((("block", name, index), inverted))
            elif pin == "A" and REPEATER.match(cell):
                output = design.net(name, "Y")
                if output is not None:
                    pending.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


def trace_module(module_name, library, chains_of):
    """Chains of one module: per chain a list of (clock port, falling edge) and the polarity.

    A chain runs from scan_in[i] through repeaters and the SI to QN path of
    each scan flop to scan_out[i]. A partition instance is crossed through
    its own traced chain.
    """
    module = library[module_name]
    design = Design(module, library)
    if "scan_in" not in module.ranges and "scan_in" not in module.directions:
        raise ChainError(f"{module_name} has no scan_in port")
    count = len(module.bits("scan_in"))
    memo = {}
    chains = []
    for chain in range(count):
        stages = []
        inverted = False
        net = design.find(("scan_in", chain if "scan_in" in module.ranges else None))
        visited = set()
        while True:
            stops = next_stop(design, net, chains_of)
            where = f"{module_name} chain {chain} after {len(stages)} flops, net {net_label(net)}"
            if not stops:
                raise ChainError(f"{where}: the chain is cut")
            if len(stops) > 1:
                names = ", ".join(str(stop[0][1]) for stop in stops[:4])
                raise ChainError(f"{where}: the chain forks to {names}")
            (kind, *what), more = stops[0]
            inverted ^= more
            if kind == "port":
                if what[0] != chain and count > 1:
                    raise ChainError(f"{where}: the chain ends at scan_out[{what[0]}]")
                break
            if tuple(what) in visited:
                raise ChainError(f"{where}: the chain loops at {what[0]}")
            visited.add(tuple(what))
            if kind == "flop":
                name = what[0]
                cell = design.cells[name][0]
                port, clock_inverted = design.clock_of(design.net(name, "CLK"), memo)
                if port is None:
                    raise ChainError(f"{where}: no clock port reaches {name}")
                falling = (SCAN_FLOP.match(cell).group(1) == "L") ^ clock_inverted
                stages.append((port, falling))
                inverted ^= True
                output = design.net(name, "QN")
                if output is None:
                    raise ChainError(f"{where}: {name} drives nothing from QN")
                net = output
            else:
                name, index = what
                block = chains_of[design.cells[name][0]]
                sub_chain = block[index]
                for port, falling in sub_chain["stages"]:
                    top_port, more_inverted = design.clock_of(design.net(name, port), memo)
                    if top_port is None:
                        raise ChainError(f"{where}: no clock port reaches {name}/{port}")
                    stages.append((top_port, falling ^ more_inverted))
                inverted ^= sub_chain["inverted"]
                output = design.net(name, "scan_out", index)
                if output is None:
                    raise ChainError(f"{where}: {name} scan_out[{index}] is open")
                net = output
        chains.append({"stages": stages, "inverted": inverted})
    return chains


def shift_cycles(stages):
    """Cycles from driving scan_in to seeing the bit at scan_out.

    Time runs in quarters of the shift period, rising edge at 0: the bench
    drives scan_in a quarter after the rising edge and samples scan_out a
    quarter before the next one.
    """
    time = 1
    for _, falling in stages:
        edge = 2 if falling else 0
        time += (edge - time) % 4 or 4
    sample = time + (3 - time) % 4
    return (sample - 3) // 4


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top", help="module whose chains are traced")
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog files")
    parser.add_argument("--table", help="chain table for the shift testbench")
    arguments = parser.parse_args()

    library = {}
    try:
        for path in arguments.netlists:
            with open(path) as file:
                library.update(Parser(tokenize(file.read())).modules())
    except (OSError, NetlistError) as error:
        print(f"scan chains: FAIL, cannot read the netlists: {error}")
        return 1
    if arguments.top not in library:
        print(f"scan chains: FAIL, module {arguments.top} is not in the netlists")
        return 1

    chains_of = {}
    try:
        for name, module in library.items():
            uses_blocks = any(cell in library and cell != name for cell, _, _ in module.instances)
            if name != arguments.top and not uses_blocks and "scan_in" in module.directions:
                chains_of[name] = trace_module(name, library, {})
        chains = trace_module(arguments.top, library, chains_of)
    except ChainError as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    rows = []
    for index, chain in enumerate(chains):
        clocks = sorted({port for port, _ in chain["stages"]})
        if len(clocks) != 1 or clocks[0] not in CLOCKS:
            print(f"scan chains: FAIL, {arguments.top} chain {index} is clocked by {', '.join(clocks) or 'nothing'}")
            return 1
        falling = sum(1 for _, edge in chain["stages"] if edge)
        cycles = shift_cycles(chain["stages"])
        rows.append((index, CLOCKS.index(clocks[0]), cycles, int(chain["inverted"])))
        print(f"chain {index}: {clocks[0]}, {len(chain['stages'])} flops ({falling} on the falling edge), "
              f"{cycles} cycles, output {'inverted' if chain['inverted'] else 'true'}")

    if arguments.table:
        with open(arguments.table, "w") as file:
            for row in rows:
                file.write(" ".join(str(value) for value in row) + "\n")
    longest = max(row[2] for row in rows)
    print(f"scan chains: PASS, {arguments.top}: {len(rows)} chains traced, longest {longest} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
