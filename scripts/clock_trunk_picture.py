#!/usr/bin/env python3
import re
import sys

from layout_picture import (MACRO_FILL, MACRO_FRAME, MARGIN_UM, TAP_CELLS, Canvas, InputError, arguments, cell_box,
                            clock_trunk, draw_legend, draw_macros, draw_trunk, is_block, picture_extent, read_def,
                            read_lefs, route_segments, tree_below, unit_of)

# branch colours, dealt out west to east so that neighbours differ
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94", "#f7b6d2",
           "#9edae5", "#dbdb8d"]

GATE_LABELS = {"capture": "C", "update": "U", "config": "R"}


def short_name(name):
    tap = re.match(r"clock_tap_(\d+)$", name)
    if tap:
        return f"T{tap.group(1)}"
    gate = re.match(r"(?:g_group\[(\d+)\]\.u_lane|u_(capture|update|config))_clock_gate\.u_cell(?:_copy(\d+))?$", name)
    if gate is None:
        raise InputError(f"the trunk ends at {name}, which is neither a tap nor a known clock gate")
    group, unit, copy = gate.groups()
    base = f"L{group}" if group is not None else GATE_LABELS[unit]
    return f"{base}.{copy}" if copy else base


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def sort_key(label):
    kind, number, copy = re.match(r"([A-Z])(\d*)\.?(\d*)", label).groups()
    return (kind != "T", kind, int(number or 0), int(copy or 0))


def main():
    options = arguments("clk_core trunk, its taps and clock gates, and the clusters below them")
    masters = read_lefs(options.lefs)
    design = read_def(options.def_file)
    for name in design.cells:
        unit_of(name)
    trunk_nets, trunk_cells, ends, outputs, loads = clock_trunk(design, masters)

    # taps and clock gates, west to east
    centres = {inst: cell_box(design, masters, inst).center() for inst, _pin in ends}
    drivers = sorted({inst for inst, _pin in ends if not is_block(design, masters, inst)},
                     key=lambda inst: (centres[inst].x, centres[inst].y))
    direct = [f"{inst}/{pin}" for inst, pin in ends if is_block(design, masters, inst)]

    canvas = Canvas(design)
    canvas.box(canvas.layer("#ffffff", "#606060", width=1), canvas.die)
    draw_macros(canvas, design, masters)

    branches = []
    for index, driver in enumerate(drivers):
        colour = PALETTE[index % len(PALETTE)]
        layer = canvas.layer(colour)
        nets, leaves = tree_below(design, driver, outputs, loads)
        for net in nets:
            for _layer, x0, y0, x1, y1 in route_segments(design.routes[net]):
                canvas.wire(layer, x0, y0, x1, y1, canvas.um(2.5))
        macro_pins = 0
        for load, _pin in leaves:
            if is_block(design, masters, load):
                macro_pins += 1
            else:
                canvas.box(layer, cell_box(design, masters, load).enlarged(canvas.um(1.5)))
        branches.append((short_name(driver), driver, colour, len(leaves) - macro_pins, macro_pins, len(nets) - 1))

    draw_trunk(canvas, design, masters, trunk_nets, trunk_cells)
    backing = canvas.layer("#ffffff")
    labels = canvas.layer("#000000")
    for label, driver, colour, *_counts in branches:
        centre = centres[driver]
        half = 13 if re.match(TAP_CELLS, driver) else 9
        canvas.marker(canvas.layer(colour, "#000000", width=2), centre, half)
        text = canvas.text(labels, label, centre.x + canvas.um(half + 6), centre.y + canvas.um(4), 30.0)
        canvas.box(backing, text.enlarged(canvas.um(4)))

    branches.sort(key=lambda branch: sort_key(branch[0]))
    entries = [("clk_core trunk", "#000000", "#000000", "line"),
               ("Root, line and pad buffers", "#000000", "#000000", "box"),
               ("SRAM macro", MACRO_FILL, MACRO_FRAME, "frame")]
    top = draw_legend(canvas, entries, canvas.die.bottom - canvas.um(MARGIN_UM), 3)
    entries = [(f"{label} {count(sinks, 'sink')}" + (f", {count(pins, 'macro pin')}" if pins else ""), colour, "#000000", "frame")
               for label, _driver, colour, sinks, pins, _buffers in branches]
    bottom = draw_legend(canvas, entries, top, 5, text_um=28.0)
    width, height = canvas.save(options.png, picture_extent(canvas, bottom))

    print(f"clk_core trunk: {len(trunk_nets)} nets, {len(trunk_cells)} cells")
    for label, driver, _colour, sinks, pins, buffers in branches:
        print(f"{label:<5} {driver:<44} {sinks:>5} sinks {pins:>2} macro pins {buffers:>3} tree buffers")
    for pin in direct:
        print(f"macro pin on the trunk: {pin}")
    print(f"wrote {options.png}, {width} x {height} pixels")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"clock_trunk_picture: {error}", file=sys.stderr)
        sys.exit(1)
