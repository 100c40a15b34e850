#!/usr/bin/env python3
"""Copy a flat netlist with output ports of the top turned into wires.

usage: drop_port.py TOP PORT[,PORT..] NETLIST OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    top, ports, source, target = sys.argv[1], sys.argv[2].split(","), sys.argv[3], sys.argv[4]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            sys.exit(f"drop_port: {port} is not a port of {top}")
        names.remove(port)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_port: no single output declaration of {port} in {top}")

    new_header = f"module {top}(" + ", ".join(names) + ");"
    with open(target, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
