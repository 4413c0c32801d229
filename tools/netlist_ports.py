"""Copy a gate netlist with some output ports turned into inner wires."""

import re
import sys


def drop_outputs(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header with a port list")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            raise SystemExit(f"{name} is no port of the netlist")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{name};", text, count=1)
        if not count:
            raise SystemExit(f"no output declaration of {name}")
    start, end = header.span(1)
    return text[:start] + ", ".join(ports) + text[end:]


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, names))


if __name__ == "__main__":
    main()
