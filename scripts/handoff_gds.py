import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db

TOP = "scheldt_cal"
BOUNDARY = (235, 4)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
MET5 = 72
ORIENTATIONS = {"N": "r0", "FS": "m0", "S": "r180", "FN": "m90"}

failures = []


def verdict(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<44} {text}")
    if not ok:
        failures.append(name)


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and design and components):
        sys.exit(f"{path} lacks units, design, die area or components")
    scale = int(units.group(1))
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (sky130_sram_\w+)\b[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
            components.group(1), re.M):
        macros.append((name, master, int(x) / scale, int(y) / scale, orient))
    return design.group(1), tuple(int(value) / scale for value in die.groups()), macros


# a digest of a cell's drawn shapes and of its instances' digests, so that cells
# renamed in the merge (a $1 suffix where both srams hold a cell of one name) compare
def digest(layout, cell, known):
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    parts = []
    for layer in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
        if shapes:
            info = layout.get_info(layer)
            parts.append(f"{info.layer}/{info.datatype}:" + ";".join(shapes))
    children = sorted(f"{digest(layout, inst.cell, known)}@{inst.trans}*{inst.size()}" for inst in cell.each_inst())
    value = hashlib.sha256("|".join(sorted(parts) + children).encode()).hexdigest()
    known[cell.cell_index()] = value
    return value


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_gds.py GDS DEF SRAM_GDS..")
    gds_path, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    kit_paths = [Path(path) for path in sys.argv[3:]]
    for path in [gds_path, def_path, *kit_paths]:
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"no file {path}")
    design, die, macros = read_def(def_path)
    if not macros:
        sys.exit(f"{def_path} places no SRAM")

    layout = db.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [TOP] and design == TOP, "gds top cell",
            f"{', '.join(tops[:3])}{' and more' if len(tops) > 3 else ''} (def {design})")
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"{gds_path} has no cell {TOP}")

    # outline
    boundary_layer = layout.find_layer(*BOUNDARY)
    boxes = [shape.dbbox() for shape in top.shapes(boundary_layer).each()] if boundary_layer is not None else []
    want = db.DBox(*die)
    verdict(len(boxes) == 1 and boxes[0] == want and top.dbbox() == want, "gds outline against the def die",
            f"boundary {', '.join(str(box) for box in boxes) or 'none'}, extent {top.dbbox()}, die {want}")

    # every cell carries drawn layout, none is left as an empty reference
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    verdict(not empty, "gds cells drawn", f"{layout.cells()} cells" + (f", empty: {empty[:5]}" if empty else ""))

    # srams merged: the kit's layout below each, placed as the def places it
    for kit_path in kit_paths:
        kit = db.Layout()
        kit.read(str(kit_path))
        kit_tops = kit.top_cells()
        if len(kit_tops) != 1:
            sys.exit(f"{kit_path} has {len(kit_tops)} top cells")
        master = kit_tops[0].name
        cell = layout.cell(master)
        if cell is None:
            verdict(False, f"gds {master}", "not in the layout")
            continue
        same = digest(layout, cell, {}) == digest(kit, kit_tops[0], {})
        verdict(same, f"gds {master} merged",
                f"{len(cell.called_cells())} cells below it, drawn {'as' if same else 'unlike'} the kit's")

        width, height = kit_tops[0].dbbox().width(), kit_tops[0].dbbox().height()
        placed = sorted((inst.dbbox().left, inst.dbbox().bottom, str(inst.trans).split()[0])
                        for inst in top.each_inst() if inst.cell.name == master)
        planned = sorted((x, y, ORIENTATIONS.get(orient, orient)) for _, name, x, y, orient in macros if name == master)
        verdict([(round(x, 3), round(y, 3), o) for x, y, o in placed] == [(round(x, 3), round(y, 3), o) for x, y, o in planned],
                f"gds {master} placements", f"{len(placed)} placed, {len(planned)} in the def, {width:.2f} x {height:.2f} um")

    # pin shapes on the pin and the drawing datatype alike
    missing = 0
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawing = layout.find_layer(info.layer, DRAWING_DATATYPE)
        drawn = {shape.box for shape in top.shapes(drawing).each()} if drawing is not None else set()
        for shape in top.shapes(index).each():
            pins += 1
            missing += shape.box not in drawn
    verdict(pins > 0 and missing == 0, "gds pin shapes also drawn", f"{pins} pin shapes, {missing} not drawn")

    # the abstract leaves met5 open, which holds only while met5 is the supply pins alone
    met5 = db.Region()
    supply_pins = db.Region()
    for datatype, region in ((DRAWING_DATATYPE, met5), (PIN_DATATYPE, supply_pins)):
        index = layout.find_layer(MET5, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    outside = met5 - supply_pins
    verdict(not met5.is_empty() and outside.is_empty(), "gds met5 only on the supply pins",
            f"{met5.count()} met5 shapes, {outside.area() * layout.dbu ** 2:.1f} um2 outside the pins")

    if failures:
        print(f"gds: {len(failures)} checks failed")
        sys.exit(1)
    print("gds: all checks pass")


if __name__ == "__main__":
    main()
