#!/usr/bin/env python3

import re
import sys
from pathlib import Path

CHAINS = 8
DOMAINS = ["core"] * 6 + ["obs", "ring"]
ROOTS = {"u_core_clock_mux": "core", "u_obs_clock_mux": "obs", "u_ring_clock_mux": "ring"}
CELL_PREFIX = "sky130_fd_sc_hd__"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    """Return the cell instances and the assigns of the only module."""
    text = path.read_text()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("/*", "//"))]
    instances = {}
    assigns = {}
    position = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    def expression(start, stop):
        """Bits of a connection, most significant first."""
        words = tokens[start:stop]
        if words and words[0] == "{":
            words = words[1:-1]
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                bits.append(f"{clean(word)}[{words[index + 2]}]")
                index += 4
                continue
            bits.append(clean(word))
            index += 1
        return bits

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        if word in keywords:
            position = statement_end(position) + 1
            continue
        if word == "assign":
            end = statement_end(position)
            equal = tokens.index("=", position)
            left = expression(position + 1, equal)
            right = expression(equal + 1, end)
            if len(left) != 1 or len(right) != 1:
                fail(f"unparsed assign near token {position}: {' '.join(tokens[position:end])}")
            assigns[left[0]] = right[0]
            position = end + 1
            continue
        cell = word
        name = clean(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"unparsed statement at {cell} {name}")
        pins = {}
        index = position + 3
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"unparsed connection of {name}")
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            index = start
            while depth > 0 or tokens[index] != ")":
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                index += 1
            pins[pin] = expression(start, index)
            index += 1
        instances[name] = (cell, pins)
        position = index + 2
    return instances, assigns


def kind(cell):
    """Classify a standard cell: flop, buffer, inverter, gate (clock gate) or other."""
    if not cell.startswith(CELL_PREFIX):
        return "other"
    base = cell[len(CELL_PREFIX):].rsplit("_", 1)[0]
    if base in {"sdfrtp", "sdfrtn", "sdfstp", "sdfxtp", "sdfxbp", "sdfbbp", "sdfbbn", "sdfrbp", "sdfsbp",
                "sedfxtp", "sedfxbp"}:
        return "scan"
    if base.startswith(("df", "edf")):
        return "flop"
    if base in {"buf", "clkbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
                "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
                "clkdlybuf4s50", "bufbuf", "probe_p", "probec_p"}:
        return "buffer"
    if base in {"inv", "clkinv", "clkinvlp", "bufinv"}:
        return "inverter"
    if base in {"sdlclkp", "dlclkp"}:
        return "gate"
    return "other"


OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def drivers(instances):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUTS and cell.startswith(CELL_PREFIX):
                driver[bits[0]] = (name, pin)
    return driver


def source(net, instances, assigns, driver):
    """Follow assigns, buffers and inverters back to a register, a port or a root."""
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            fail(f"loop at {net}")
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in driver:
            return net, None, inverted
        name, pin = driver[net]
        role = kind(instances[name][0])
        if role == "buffer":
            net = instances[name][1]["A"][0]
        elif role == "inverter":
            inverted ^= 1
            net = instances[name][1]["A"][0]
        else:
            return net, name, inverted


def trace(instances, assigns, driver):
    """Scan cells of each chain from scan_in to scan_out, and the chain's inversion."""
    chains = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        cells = []
        inverted = 0
        while True:
            net, name, flip = source(net, instances, assigns, driver)
            inverted ^= flip
            if name is None:
                if net != f"scan_in[{index}]":
                    fail(f"chain {index} starts at {net}, not scan_in[{index}]")
                break
            if kind(instances[name][0]) != "scan" or driver[net][1] != "Q":
                fail(f"chain {index} passes {name} ({instances[name][0]}) at pin {driver[net][1]}")
            if name in cells:
                fail(f"chain {index} loops at {name}")
            cells.append(name)
            scd = instances[name][1].get("SCD")
            if not scd or re.fullmatch(r"\d+'[bh][01xz]+|[01]", scd[0]):
                fail(f"chain {index} is cut at {name}: SCD is {scd}")
            net = scd[0]
        cells.reverse()
        chains.append((cells, inverted))
    return chains


def main():
    if len(sys.argv) != 3:
        print("usage: scan_shift_chains.py NETLIST ARGS_OUT")
        sys.exit(2)
    netlist = Path(sys.argv[1])
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    instances, assigns = parse(netlist)
    driver = drivers(instances)

    domain_of_net = {}

    def clock_domain(net):
        path = []
        domain = None
        while domain is None:
            if net in domain_of_net:
                domain = domain_of_net[net]
                break
            path.append(net)
            net, name, _ = source(net, instances, assigns, driver)
            if name is None:
                domain = f"port {net}"
                break
            root = name.split(".")[0]
            if root in ROOTS:
                domain = ROOTS[root]
            elif kind(instances[name][0]) == "gate":
                net = instances[name][1]["CLK"][0]
            else:
                domain = f"cell {name}"
        for item in path:
            domain_of_net[item] = domain
        return domain

    scan_cells = {name for name, (cell, _) in instances.items() if kind(cell) == "scan"}
    plain_flops = [name for name, (cell, _) in instances.items() if kind(cell) == "flop"]
    chains = []
    problems = []
    for index, (cells, inverted) in enumerate(trace(instances, assigns, driver)):
        domains = {}
        for name in cells:
            domain = clock_domain(instances[name][1]["CLK"][0])
            domains[domain] = domains.get(domain, 0) + 1
        if set(domains) != {DOMAINS[index]}:
            problems.append(f"chain {index} should hold {DOMAINS[index]} registers only, holds {domains}")
        enables = {source(instances[name][1]["SCE"][0], instances, assigns, driver)[0] for name in cells}
        if enables != {"scan_en"}:
            problems.append(f"chain {index} has scan enables from {sorted(enables)}")
        chains.append((index, cells, inverted, "/".join(sorted(domains))))

    stitched = sum(len(cells) for _, cells, _, _ in chains)
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  domain  first register / last register")
    for index, cells, inverted, domain in chains:
        print(f"{index:>5}  {len(cells):>6}  {inverted:>8}  {domain:<6}  {cells[0]} / {cells[-1]}")
    print(f"{stitched} scan cells on chains, {len(scan_cells)} in the netlist, {len(plain_flops)} flip-flops without scan")

    left = len(scan_cells) - stitched
    if left != 0:
        problems.append(f"{left} scan cells are on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flip-flops were not swapped, e.g. {plain_flops[0]}")

    arguments = []
    for index, cells, inverted, _ in chains:
        arguments.append(f"+chain_length{index}={len(cells)}")
        arguments.append(f"+chain_inverted{index}={inverted}")
    Path(sys.argv[2]).write_text("\n".join(arguments) + "\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("PASS chains traced")


if __name__ == "__main__":
    main()
