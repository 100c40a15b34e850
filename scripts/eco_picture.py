#!/usr/bin/env python3
"""The ECO layout with the cells that the change added marked.

usage: eco_picture.py DEF START_CELLS PNG LEF...

START_CELLS is the ECO stage's list of the cells of release 1.0's routed
layout (eco_1_start.cells: name, master, x, y a line). A cell of DEF that the
list lacks was added by the change; clock buffers and clock-gate copies among
them are drawn apart. Fill, taps and diodes are left out.
"""
import re
import sys
from collections import Counter

from layout_picture import (MACRO_FILL, MACRO_FRAME, MARGIN_UM, Canvas, InputError, cell_box, clean,
                            draw_legend, draw_macros, is_block, picture_extent, read_def, read_lefs)

SKIP = r"(FILLER|TAP_TAPCELL_ROW|ANTENNA)_\d"
CLOCK = r"^eco_clock_|_clock_gate\.u_cell_copy\d+$"
LEGEND = [
    ("kept", "Release 1.0 cell", "#c4c4c4"),
    ("added", "Cell added by the change", "#d62728"),
    ("clock", "Clock buffer or gate copy added", "#1f3fbf"),
]


def read_start(path):
    try:
        with open(path) as handle:
            # Tcl lists: a name with brackets or a dollar sign stands in braces
            names = {clean(next(group for group in re.match(r"\{([^}]*)\}|(\S+)", line.strip()).groups() if group))
                     for line in handle if line.strip()}
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise InputError(f"{path} lists no cells")
    return names


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_file, start_file, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    masters = read_lefs(lefs)
    design = read_def(def_file)
    start = read_start(start_file)

    canvas = Canvas(design)
    canvas.box(canvas.layer("#ffffff", "#606060", width=1), canvas.die)
    layers = {kind: canvas.layer(fill) for kind, _name, fill in LEGEND}
    counts = Counter()
    for name in design.cells:
        if is_block(design, masters, name) or re.match(SKIP, clean(name)):
            continue
        if clean(name) in start:
            kind = "kept"
        elif re.search(CLOCK, clean(name)):
            kind = "clock"
        else:
            kind = "added"
        canvas.box(layers[kind], cell_box(design, masters, name))
        counts[kind] += 1
    if counts["added"] + counts["clock"] == 0:
        raise InputError("no cell of the layout is missing from the start list: nothing was added")
    draw_macros(canvas, design, masters)
    entries = [(name, fill, fill, "box") for _kind, name, fill in LEGEND]
    entries.append(("SRAM macro", MACRO_FILL, MACRO_FRAME, "frame"))
    bottom = draw_legend(canvas, entries, canvas.die.bottom - canvas.um(MARGIN_UM), 2)
    width, height = canvas.save(png, picture_extent(canvas, bottom))
    for kind, name, _fill in LEGEND:
        print(f"{name:<32} {counts[kind]:>7} cells")
    print(f"wrote {png}, {width} x {height} pixels")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        sys.exit(1)
