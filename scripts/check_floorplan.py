import math
import os
import re
import sys

import odb

USAGE = "usage: openroad -python -exit scripts/check_floorplan.py SETTINGS SWAPPED_DEF PLACED_DEF LEF..."

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5
MACRO_SPACING_UM = 60.0
WEST_MARGIN_UM = 150.0
SIGNAL_LAYERS = ("met1", "met4")
GRID_LAYERS = {"met1", "met4", "met5"}
PIN_LAYER = "met5"

NORTH_ROW = {
    "TS": r"u_trim_state[./]u_macro",
    "GR": r"u_gradient[./]u_macro",
    "CB0": r"u_capture_b0[./]u_macro",
    "CB1": r"u_capture_b1[./]u_macro",
}
SOUTH_ROW = {
    "RD0": r"u_ref_delay[./]u_ref_even[./]u_macro",
    "RD1": r"u_ref_delay[./]u_ref_odd[./]u_macro",
    "CA0": r"u_capture_a0[./]u_macro",
    "CA1": r"u_capture_a1[./]u_macro",
}

EDGES = [
    ("west", r"clk_core|rst_core_n|ref_valid|ref_data\[\d+\]|dither_chip\[\d+\]|trim_valid|trim_ready|trim_data\[\d+\]"),
    ("south", r"clk_obs|rst_obs_n|obs_valid|obs_data\[\d+\]"),
    ("north", r"clk_ring|rst_ring_n|ring_(data|frame)_(in|out)|clk_scan|test_mode|scan_en|scan_(in|out)\[\d+\]"),
]

# chain i holds the registers of this clock root
CHAIN_ROOTS = ["u_core_clock_mux"] * 6 + ["u_obs_clock_mux", "u_ring_clock_mux"]
CORE_CHAIN_SPREAD = 0.02

failures = []


class Unreadable(Exception):
    pass


def report(name, value, ok, target):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {value:<28} {target}")
    if not ok:
        failures.append(name)


def load(lefs, def_file):
    for path in [*lefs, def_file]:
        if not os.path.isfile(path):
            raise Unreadable(f"missing file {path}")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise Unreadable(f"cannot read {def_file}")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    if core_area <= 0:
        raise Unreadable("the swapped floorplan has no core")
    cells = 0.0
    macros = 0.0
    swapped = 0
    plain = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        else:
            cells += area
        name = master.getName()
        if re.match(r"sky130_fd_sc_hd__s?e?df", name):
            if inst.findITerm("SCD") is None:
                plain += 1
            else:
                swapped += 1
    if swapped == 0:
        raise Unreadable("the swapped floorplan holds no scan flip-flops")
    utilization = 100.0 * (cells + macros) / core_area
    report("utilization at the floorplan", f"{utilization:.2f}%",
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    report("flip-flops left unswapped", str(plain), plain == 0, "0")
    aspect = core.dx() / core.dy()
    report("core aspect (width:height)", f"{aspect:.3f}", abs(aspect - 1.6) <= 0.02, "1.6 +- 0.02")


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for label, pattern in {**NORTH_ROW, **SOUTH_ROW}.items():
            if re.fullmatch(pattern, inst.getName()):
                if label in found:
                    raise Unreadable(f"two macros match {label}")
                found[label] = inst
    missing = [label for label in list(NORTH_ROW) + list(SOUTH_ROW) if label not in found]
    if missing:
        raise Unreadable(f"macros not found: {' '.join(missing)}")
    return found


def check_macros(block):
    macros = find_macros(block)
    core = block.getCoreArea()
    for label, inst in macros.items():
        orient = inst.getOrient()
        want = "MX" if label in NORTH_ROW else "R0"
        box = inst.getBBox()
        if label in NORTH_ROW:
            flush = box.yMax() == core.yMax()
        else:
            flush = box.yMin() - core.yMin() < 2720
        report(f"macro {label} orientation", orient, orient == want, want)
        report(f"macro {label} against its core edge", "yes" if flush else "no", flush, "north row top, south row bottom")
        inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()
        report(f"macro {label} inside the core", "yes" if inside else "no", inside, "yes")

    west = min(um(block, inst.getBBox().xMin() - core.xMin()) for inst in macros.values())
    report("macro margin from the west edge", f"{west:.1f} um", west >= WEST_MARGIN_UM, f">= {WEST_MARGIN_UM} um")

    closest = math.inf
    pair = ""
    labels = list(macros)
    for i, first in enumerate(labels):
        for second in labels[i + 1:]:
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
            dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
            gap = um(block, math.hypot(dx, dy))
            if gap < closest:
                closest = gap
                pair = f"{first}-{second}"
    report("closest macros", f"{closest:.1f} um ({pair})", closest >= MACRO_SPACING_UM, f">= {MACRO_SPACING_UM} um")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    unknown = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        edge = next((edge for edge, pattern in EDGES if re.fullmatch(pattern, name)), None)
        if edge is None:
            unknown.append(name)
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} (unplaced)")
            continue
        box = boxes[0]
        on_edge = {
            "west": box.xMin() == die.xMin(),
            "south": box.yMin() == die.yMin(),
            "north": box.yMax() == die.yMax(),
        }[edge]
        if not on_edge:
            wrong.append(f"{name} (not {edge})")
    if count == 0:
        raise Unreadable("the placed design has no signal ports")
    report("ports with no planned edge", str(len(unknown)), not unknown, "0 " + " ".join(unknown[:5]))
    report("ports off their edge", f"{len(wrong)} of {count}", not wrong, "0 " + " ".join(wrong[:5]))


def check_grid(block, settings):
    tech = block.getDataBase().getTech()
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                # via landing pads are drawn as fill on the layers between
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                layers.setdefault(box.getTechLayer().getName(), set()).add(net.getName())
    if not layers:
        raise Unreadable("the placed design has no supply wiring")
    used = sorted(layers)
    report("grid layers", " ".join(used), set(used) == GRID_LAYERS, " ".join(sorted(GRID_LAYERS)))
    pin_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pin_layers.add(box.getTechLayer().getName())
    report("block supply pin layers", " ".join(sorted(pin_layers)) or "none", pin_layers == {PIN_LAYER}, PIN_LAYER)

    signal = settings.get("signal_layers")
    if signal is None or len(signal) != 2:
        raise Unreadable("the flow settings give no signal_layers")
    report("signal routing layers", "-".join(signal), tuple(signal) == SIGNAL_LAYERS, "-".join(SIGNAL_LAYERS))
    for name in signal:
        if tech.findLayer(name) is None:
            raise Unreadable(f"unknown layer {name} in the flow settings")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_root(inst, cache):
    iterm = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    net = iterm.getNet() if iterm else None
    trail = []
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        trail.append(net.getName())
        source = driver(net)
        if source is None:
            root = None
            break
        match = re.match(r"(u_\w+_clock_mux)[./]", source.getName())
        if match:
            root = match.group(1)
            break
        upstream = source.findITerm("CLK") or source.findITerm("A")
        net = upstream.getNet() if upstream else None
    else:
        root = None
    for name in trail:
        cache[name] = root
    return root


def next_in_chain(net, end, depth=0):
    """The register whose scan input this net reaches, or "end" at the scan output."""
    if net is None or depth > 6:
        return None
    if any(bterm.getName() == end for bterm in net.getBTerms()):
        return "end"
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    scan = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SCD"]
    if len(scan) == 1:
        return scan[0]
    if scan:
        return None
    # through the buffers that repair put on the chain
    for iterm in loads:
        inst = iterm.getInst()
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1:
            found = next_in_chain(outputs[0].getNet(), end, depth + 1)
            if found is not None:
                return found
    return None


def check_chains(block):
    registers = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    if not registers:
        raise Unreadable("the placed design has no scan flip-flops")
    seen = set()
    cache = {}
    lengths = []
    for index, want in enumerate(CHAIN_ROOTS):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or block.findBTerm(f"scan_out[{index}]") is None:
            raise Unreadable(f"scan_in[{index}] or scan_out[{index}] is missing")
        net = start.getNet()
        chain = []
        roots = set()
        closed = False
        while True:
            hop = next_in_chain(net, f"scan_out[{index}]")
            if hop == "end":
                closed = True
                break
            if hop is None or hop.getName() in seen:
                break
            seen.add(hop.getName())
            chain.append(hop)
            roots.add(clock_root(hop, cache))
            net = hop.findITerm("Q").getNet()
        lengths.append(len(chain))
        ok = closed and roots == {want} and len(chain) > 0
        report(f"chain {index}", f"{len(chain)} registers, {','.join(sorted(str(r) for r in roots))}", ok,
               f"scan_in[{index}] to scan_out[{index}] on {want}")
    left = len(registers) - len(seen)
    report("scan flip-flops on no chain", str(left), left == 0, "0")
    core = lengths[:6]
    spread = (max(core) - min(core)) / max(max(core), 1)
    report("core chain balance", f"{min(core)} to {max(core)}", spread <= CORE_CHAIN_SPREAD, f"within {CORE_CHAIN_SPREAD:.0%}")


def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
            settings[words[0]] = words[1:]
    return settings


def main(argv):
    if len(argv) < 5:
        print(USAGE)
        return 2
    settings_file, swapped_def, placed_def, *lefs = argv[1:]
    try:
        settings = read_settings(settings_file)
        _, swapped = load(lefs, swapped_def)
        check_utilization(swapped)
        _, placed = load(lefs, placed_def)
        check_macros(placed)
        check_pins(placed)
        check_grid(placed, settings)
        check_chains(placed)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    if failures:
        print(f"floorplan check: {len(failures)} failed")
        return 1
    print("floorplan check: all passed")
    return 0


sys.exit(main(sys.argv))
