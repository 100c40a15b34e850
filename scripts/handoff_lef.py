#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOP = "scheldt_cal"
SIGNAL_OBSTRUCTIONS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# the plan's pin rows, from the west end or the south end of each edge
EDGES = {
    "west": ("met3", ["ref_valid", *bus("ref_data", 40), "rst_core_n", "clk_core", *bus("dither_chip", 126),
                      "trim_valid", "trim_ready", *bus("trim_data", 26)]),
    "south": ("met2", ["clk_obs", "rst_obs_n", "obs_valid", *bus("obs_data", 24)]),
    "north": ("met2", ["clk_ring", "rst_ring_n", "ring_data_in", "ring_frame_in", "ring_data_out", "ring_frame_out",
                       "clk_scan", "test_mode", "scan_en", *bus("scan_in", 8), *bus("scan_out", 8)]),
    "east": ("", []),
}
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}

failures = []


def verdict(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<44} {text}")
    if not ok:
        failures.append(name)


def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}$", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path} has no macro {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"{path} gives no size")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(pin.split("PORT", 1)[1] if "PORT" in pin else "", path))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1), path) if obstruction else [],
    }


def shapes(text, path):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] == "END":
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
            found.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        else:
            sys.exit(f"unread line in {path}: {line.strip()}")
    return found


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and pins_section and special and nets):
        sys.exit(f"{path} lacks units, die area, pins, special nets or nets")
    scale = int(units.group(1))

    def um(value):
        return round(int(value) / scale, 3)

    pins = {}
    for entry in re.split(r"^    - ", pins_section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not placed or placed.group(3) != "N":
            sys.exit(f"{path}: pin {name} is not placed, or not in orientation N")
        x, y = int(placed.group(1)), int(placed.group(2))
        pins[name] = [(layer, (um(x + int(x0)), um(y + int(y0)), um(x + int(x1)), um(y + int(y1))))
                      for layer, x0, y0, x1, y1 in re.findall(
                          r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]

    straps = {}
    for entry in re.split(r"^    - ", special.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                rf"{SUPPLY_LAYER} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) // 2
            if y0 == y1:
                box = (um(min(int(x0), int(x1))), um(int(y0) - half), um(max(int(x0), int(x1))), um(int(y0) + half))
            else:
                box = (um(int(x0) - half), um(min(int(y0), int(y1))), um(int(x0) + half), um(max(int(y0), int(y1))))
            straps.setdefault(net, []).append((SUPPLY_LAYER, box))
        if re.search(rf"\b{SUPPLY_LAYER}\b", re.sub(rf"{SUPPLY_LAYER} \d+ \+ SHAPE \w+ \([^)]*\) \([^)]*\)", "", entry)):
            sys.exit(f"{path}: a {SUPPLY_LAYER} shape of {net} that the check does not read")

    signal_met5 = len(re.findall(rf"\b{SUPPLY_LAYER}\b", nets.group(1)))
    return {
        "die": tuple(um(value) for value in die.groups()),
        "design": re.search(r"^DESIGN (\S+) ;", text, re.M).group(1),
        "pins": pins,
        "straps": straps,
        "signal_met5": signal_met5,
    }


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                       ("north", y1 == height)) if hit]
    return touching[0] if len(touching) == 1 else "/".join(touching) or "inside"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_lef.py LEF DEF")
    lef_path, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (lef_path, def_path):
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"no file {path}")
    lef = read_lef(lef_path)
    layout = read_def(def_path)

    # outline
    width, height = lef["size"]
    x0, y0, x1, y1 = layout["die"]
    verdict(layout["design"] == TOP and lef["origin"] == (0.0, 0.0) and (x0, y0) == (0, 0)
            and (width, height) == (x1 - x0, y1 - y0),
            "lef outline against the def die", f"{width} x {height} um, die {x1 - x0} x {y1 - y0} um")

    # signal pins: edge, layer and order
    signals = {name: pin for name, pin in lef["pins"].items() if pin[0] not in SUPPLIES.values()}
    planned = {name: edge for edge, (_, names) in EDGES.items() for name in names}
    verdict(set(signals) == set(planned), "lef signal pins as planned",
            f"{len(signals)} pins" + (f", unplanned {sorted(set(signals) - set(planned))[:5]}, missing "
                                      f"{sorted(set(planned) - set(signals))[:5]}" if set(signals) != set(planned) else ""))
    for edge, (layer, names) in EDGES.items():
        placed = []
        wrong = []
        for name, (_, rects) in signals.items():
            sides = {edge_of(box, width, height) for _, box in rects}
            layers = {shape_layer for shape_layer, _ in rects}
            if sides == {edge}:
                placed.append(name)
                if planned.get(name) != edge or layers != {layer}:
                    wrong.append(f"{name} on {'/'.join(sorted(layers))}")
            elif planned.get(name) == edge:
                wrong.append(f"{name} at {'/'.join(sorted(sides)) or 'no shape'}")
        along = 1 if edge in ("west", "east") else 0
        placed.sort(key=lambda name: min(box[along] + box[along + 2] for _, box in signals[name][1]))
        span = ""
        if placed:
            centres = [(box[along] + box[along + 2]) / 2 for name in placed for _, box in signals[name][1][:1]]
            span = f", {'y' if along else 'x'} = {min(centres):.2f} to {max(centres):.2f} um"
        in_order = placed == names
        text = f"{len(placed)} pins on {layer or 'no layer'}{span}"
        if wrong:
            text += f", wrong: {'; '.join(wrong[:4])}"
        elif not in_order:
            first = next(index for index, (have, want) in enumerate(zip(placed + [""] * len(names), names)) if have != want)
            text += f", out of order at {names[first]}"
        verdict(not wrong and in_order, f"lef {edge} edge pins", text)

    # supply pins are the met5 straps, and met5 holds nothing else
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        rects = sorted(pin[1]) if pin else []
        straps = sorted(layout["straps"].get(net, []))
        verdict(pin is not None and pin[0] == use and rects and {layer for layer, _ in rects} == {SUPPLY_LAYER}
                and rects == straps, f"lef {net} pins on the {SUPPLY_LAYER} straps",
                f"{len(rects)} {SUPPLY_LAYER} shapes, {len(straps)} straps in the def")
    verdict(layout["signal_met5"] == 0, f"no signal routing on {SUPPLY_LAYER}", f"{layout['signal_met5']} wires")

    # every lef pin where the def places it
    moved = sorted(name for name, (_, rects) in lef["pins"].items() if sorted(rects) != sorted(layout["pins"].get(name, [])))
    verdict(not moved and set(lef["pins"]) == set(layout["pins"]), "lef pin shapes against the def",
            f"{len(lef['pins'])} pins" + (f", differ: {moved[:5]}" if moved else ""))

    # obstructions cover the block on every signal layer, and leave met5 to the supply straps
    whole = (0.0, 0.0, width, height)
    covered = [layer for layer in SIGNAL_OBSTRUCTIONS if (layer, whole) in lef["obstructions"]]
    on_supply_layer = [box for layer, box in lef["obstructions"] if layer == SUPPLY_LAYER]
    verdict(covered == list(SIGNAL_OBSTRUCTIONS) and not on_supply_layer, "lef obstructions through met4",
            f"whole block on {', '.join(covered) or 'no layer'}, {len(on_supply_layer)} on {SUPPLY_LAYER}")

    if failures:
        print(f"lef: {len(failures)} checks failed")
        sys.exit(1)
    print("lef: all checks pass")


if __name__ == "__main__":
    main()
