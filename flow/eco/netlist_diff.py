import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

# usage: netlist_diff.py OLD.v NEW.v START.v LIBERTY PATCH.tcl REPORT.txt LEF..
#
# OLD.v and NEW.v are the two synthesized netlists, START.v the netlist of the
# routed database that the patch applies to. Registers, macros, ports and the
# instantiated cells keep their names in all three; gate and net names differ.

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?)")
GATE_NAME = re.compile(r"^_[0-9]+_$")


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_names(text):
    return [escaped or plain for escaped, plain in TOKEN.findall(text + " ")]


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.read_port(head, statement)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=")
                self.aliases[net_names(left)[0]] = net_names(right)[0]
            else:
                self.read_cell(statement, directions)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)

    def read_port(self, direction, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        for name in net_names(match.group(3).replace(",", " ")):
            if match.group(1) is None:
                self.ports[name] = direction
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def read_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"netlist_diff: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                nets = net_names(value.strip("{}").replace(",", " "))
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif value:
                pins[pin] = net_names(value)[0]
        self.cells[name] = (master, pins)

    def net(self, net):
        return self.aliases.get(net, net)


def function(master):
    return re.sub(r"_[0-9]+$", "", master)


def read_functions(liberty):
    functions = {}
    cell = pin = None
    direction = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


SEQUENTIAL_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")


def sequential(master, directions):
    return not master.startswith("sky130_fd_sc_hd__") or any(pin in directions[master] for pin in SEQUENTIAL_PINS)


def synthesized_boundary(netlist, directions):
    # registers, latches, clock gates, macros and every cell that the rtl
    # instantiates by name
    return {name for name, (master, _) in netlist.cells.items()
            if sequential(master, directions) or not GATE_NAME.match(name)}


# random values on the leaves, the same in every netlist: a third of the bits
# uniform, a third mostly low and a third mostly high, so that wide compares
# and counters near their ends still show a difference
WIDTH = 6144
MASK = (1 << WIDTH) - 1


def leaf_value(*key):
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=16).digest(), "little")
    generator = random.Random(seed)
    third = WIDTH // 3
    words = [generator.getrandbits(third) for _ in range(7)]
    uniform = words[0]
    sparse = words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6]
    return uniform | (sparse << third) | (dense << (2 * third))


class Values:
    def __init__(self, netlist, boundary, directions, functions):
        self.netlist = netlist
        self.boundary = boundary
        self.directions = directions
        self.functions = functions
        self.memo = {}
        self.supports = {}

    def support(self, net):
        self.of(net)
        return self.supports[self.netlist.net(net)]

    def of(self, net):
        netlist = self.netlist
        net = netlist.net(net)
        if net in self.memo:
            return self.memo[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = 0
                self.supports[current] = frozenset()
            elif driver[0] == "port":
                self.memo[current] = leaf_value("port", driver[1])
                self.supports[current] = frozenset([("port", driver[1])])
            elif driver[0] in self.boundary:
                name, pin = driver
                if pin == "Q_N":
                    self.memo[current] = ~leaf_value(name, "Q") & MASK
                    self.supports[current] = frozenset([(name, "Q")])
                else:
                    self.memo[current] = leaf_value(name, pin)
                    self.supports[current] = frozenset([(name, pin)])
            else:
                name, pin = driver
                master, pins = netlist.cells[name]
                if function(master) == "sky130_fd_sc_hd__conb":
                    self.memo[current] = MASK if pin == "HI" else 0
                    self.supports[current] = frozenset()
                    pending.pop()
                    continue
                inputs = {p: netlist.net(n) for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT"}
                waiting = [n for n in inputs.values() if n not in self.memo]
                if waiting:
                    pending.extend(waiting)
                    continue
                code = self.functions.get((master, pin))
                if code is None:
                    sys.exit(f"netlist_diff: no function for {master}/{pin}")
                scope = {p: self.memo[n] for p, n in inputs.items()}
                self.memo[current] = eval(code, {}, scope) & MASK
                self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs.values()))
            pending.pop()
        return self.memo[net]


def near_constant(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64


class Structure:
    """structural signatures, pin by pin, for values that random patterns
    cannot tell apart"""

    def __init__(self, netlist, boundary, directions):
        self.netlist = netlist
        self.boundary = boundary
        self.directions = directions
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        pending = [netlist.net(net)]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                key = ("undriven",)
            elif driver[0] == "port" or driver[0] in self.boundary:
                key = driver
            else:
                master, pins = netlist.cells[driver[0]]
                inputs = {p: netlist.net(n) for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT"}
                waiting = [n for n in inputs.values() if n not in self.memo]
                if waiting:
                    pending.extend(waiting)
                    continue
                key = (function(master), driver[1], tuple(sorted((p, self.memo[n]) for p, n in inputs.items())))
            self.memo[current] = hash(key)
            pending.pop()
        return self.memo[netlist.net(net)]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_net(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def main():
    old_path, new_path, start_path, liberty, patch_path, report_path = sys.argv[1:7]
    directions = read_directions(sys.argv[7:])
    functions = read_functions(liberty)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    start = Netlist(start_path, directions)

    old_boundary = synthesized_boundary(old, directions)
    new_boundary = synthesized_boundary(new, directions)
    added = sorted(new_boundary - old_boundary)
    removed = sorted(old_boundary - new_boundary)
    retyped = sorted(name for name in old_boundary & new_boundary
                     if function(old.cells[name][0]) != function(new.cells[name][0]))
    if retyped:
        sys.exit(f"netlist_diff: {len(retyped)} cells change type, such as {retyped[:5]}")
    missing = sorted(name for name in old_boundary if name not in start.cells)
    if missing:
        sys.exit(f"netlist_diff: {len(missing)} cells of the old netlist are not in the database, such as {missing[:5]}")

    # in the database, the cells of the flow (scan, clock tree, repair) are logic
    # like any other, but for its registers and the named cells of synthesis
    start_boundary = {name for name, (master, _) in start.cells.items()
                      if sequential(master, directions) or name in old_boundary}
    old_values = Values(old, old_boundary, directions, functions)
    new_values = Values(new, new_boundary, directions, functions)
    start_values = Values(start, start_boundary, directions, functions)

    # endpoints: the inputs of registers, macros and named cells, and the outputs
    def endpoints(netlist, names):
        found = {}
        for name in names:
            master, pins = netlist.cells[name]
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT":
                    found[(name, pin)] = net
        for name, direction in netlist.ports.items():
            if direction == "output":
                found[("port", name)] = netlist.net(name)
        return found

    old_ends = endpoints(old, old_boundary - set(removed))
    new_ends = endpoints(new, new_boundary - set(added))
    # an endpoint is unchanged when its value and support agree; a value that
    # is nearly constant under the patterns must agree in structure as well
    old_structure = Structure(old, old_boundary, directions)
    new_structure = Structure(new, new_boundary, directions)
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            changed.append(end)
            continue
        value = new_values.of(net)
        if (old_values.of(old_ends[end]) != value or old_values.support(old_ends[end]) != new_values.support(net) or
                near_constant(value) and old_structure.of(old_ends[end]) != new_structure.of(net)):
            changed.append(end)
    clock_pins = [end for end in changed if end[0] != "port" and end[1] in ("CLK", "CLK_N")]
    if clock_pins:
        sys.exit(f"netlist_diff: the clock of {len(clock_pins)} cells changes, such as {clock_pins[:5]}")

    # every net of the database by value and support, but for nearly constant
    # values; a register, macro or port first, then logic, then buffers, and
    # hold delay cells last
    def rank(driver):
        if driver[0] == "port" or driver[0] in start_boundary:
            return 0
        master = function(start.cells[driver[0]][0])
        if re.search(r"__(dlygate|dlymetal|clkdlybuf)", master):
            return 3
        if re.search(r"__(buf|clkbuf)$", master):
            return 2
        return 1

    database = {}
    for net, driver in start.drivers.items():
        if driver[0] != "port" and function(start.cells[driver[0]][0]) == "sky130_fd_sc_hd__conb":
            continue
        value = start_values.of(net)
        if near_constant(value):
            continue
        key = (value, start_values.support(net))
        if key not in database or rank(driver) < rank(database[key]):
            database[key] = driver

    # the new cones, from the endpoints back to nets that the database has
    gates = {}
    new_nets = {}
    reused = Counter()

    def resolve(net):
        net = new.net(net)
        if net in new_nets:
            return new_nets[net]
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"netlist_diff: {net} has no driver in the new netlist")
        key = (new_values.of(net), new_values.support(net))
        if driver[0] == "port":
            reference = ("port", driver[1])
        elif driver[0] in added:
            reference = ("new", plain_net(net))
        elif driver[0] in new_boundary:
            reference = ("old", *driver)
        elif function(new.cells[driver[0]][0]) == "sky130_fd_sc_hd__conb":
            reference = ("tie", driver[1])
        elif key in database:
            reused["nets"] += 1
            found = database[key]
            reference = ("port", found[1]) if found[0] == "port" else ("old", *found)
        else:
            name, pin = driver
            master, pins = new.cells[name]
            reference = ("new", plain_net(net))
            new_nets[net] = reference
            connections = {}
            for gate_pin, gate_net in pins.items():
                if directions[master].get(gate_pin) == "OUTPUT":
                    connections[gate_pin] = ("new", plain_net(new.net(gate_net)))
                else:
                    connections[gate_pin] = resolve(gate_net)
            gates["eco_" + name.strip("_")] = (master, connections)
        new_nets[net] = reference
        return reference

    edits = [(end, resolve(new_ends[end])) for end in changed]
    registers = {}
    for name in added:
        master, pins = new.cells[name]
        connections = {}
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                connections[pin] = ("new", plain_net(new.net(net)))
            else:
                connections[pin] = resolve(net)
        registers[name] = (master, connections)

    # outputs that no load reads stay open
    used = {reference[1] for _, (_, pins) in list(gates.items()) + list(registers.items())
            for reference in pins.values() if reference[0] == "new"}
    used |= {reference[1] for _, reference in edits if reference[0] == "new"}
    for _, (master, pins) in list(gates.items()) + list(registers.items()):
        for pin in list(pins):
            if directions[master].get(pin) == "OUTPUT" and pins[pin][1] not in used:
                del pins[pin]

    def tcl_reference(reference):
        return "{" + " ".join("{" + word + "}" for word in reference) + "}"

    def tcl_pins(pins):
        return " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(pins.items()))

    with open(patch_path, "w") as handle:
        handle.write("set patch_removed {\n")
        for name in removed:
            handle.write(f"  {{{escaped(name)}}}\n")
        handle.write("}\nset patch_registers {\n")
        for name, (master, pins) in registers.items():
            handle.write(f"  {{{{{escaped(name)}}} {master} {{{tcl_pins(pins)}}}}}\n")
        handle.write("}\nset patch_gates {\n")
        for name, (master, pins) in sorted(gates.items()):
            handle.write(f"  {{{name} {master} {{{tcl_pins(pins)}}}}}\n")
        handle.write("}\nset patch_edits {\n")
        for (name, pin), reference in edits:
            handle.write(f"  {{{{{name}}} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\n")

    # report: counts, then every name, grouped by pattern
    def pattern(name):
        return re.sub(r"\[[0-9]+\]", "[*]", name)

    def grouped(names):
        counts = Counter(pattern(name) for name in names)
        return [f"  {count:6d}  {name}" for name, count in sorted(counts.items())]

    kinds = Counter("port" if end[0] == "port" else
                    "macro input" if not old.cells[end[0]][0].startswith("sky130_fd_sc_hd__") else
                    "register input" for end in changed)
    lines = [
        f"old netlist       {old_path}: {len(old.cells)} cells, {len(old_boundary)} registers, macros and named cells",
        f"new netlist       {new_path}: {len(new.cells)} cells, {len(new_boundary)} registers, macros and named cells",
        f"database netlist  {start_path}: {len(start.cells)} cells",
        f"registers added   {len(added)}",
        f"registers removed {len(removed)}",
        f"endpoints changed {len(changed)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
        f"gates added       {len(gates)}",
        f"nets reused       {reused['nets']}",
        "",
        "registers added:",
        *grouped(added),
        "registers removed:",
        *grouped(removed),
        "endpoints changed:",
        *grouped(f"{name}/{pin}" if name != "port" else pin for name, pin in changed),
        "gates added, by cell:",
        *[f"  {count:6d}  {master}" for master, count in
          sorted(Counter(master for master, _ in gates.values()).items())],
    ]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("\nevery changed endpoint:\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n" if name != "port" else f"  port {pin}\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
