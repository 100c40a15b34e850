import os
import sys

import klayout.db as db

TOP = "scheldt_cal"
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    flow_dir = os.environ["FLOW_DIR"]
    def_path = os.path.join(flow_dir, "final.def")
    gds_path = os.path.join(flow_dir, "final.gds")
    lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
    cell_gds = [os.path.abspath(path) for path in os.environ["GDS_FILES"].split()]
    for path in [def_path] + lef_files + cell_gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")

    # the lef paths are absolute: relative ones would count from the def's folder,
    # and a def read from elsewhere loses its vias with only a warning
    technology = db.Technology()
    technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: {def_path} has no cell {TOP}")
    design_cells = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}

    # each placed cell takes the drawn layout of its own gds in place of its abstract
    drawn = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = design_cells.get(cell.name)
            if target is None or cell.name in drawn:
                continue
            target.clear()
            target.copy_tree(cell)
            drawn.add(cell.name)
    missing = sorted(name for name in design_cells if name not in drawn and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: no drawn layout for {len(missing)} cells, such as {missing[:5]}")

    # the block's pin shapes also as drawn metal, so that wires reaching them connect
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    layout.write(gds_path)
    print(f"gds: {len(drawn)} drawn cells merged, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}, wrote {gds_path}")


if __name__ == "__main__":
    main()
