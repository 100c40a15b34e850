import sys

import klayout.db as db

# a copy of a layout whose sram cells are empty, as a layout that names the
# macros without their drawn cells
if len(sys.argv) != 3:
    sys.exit("usage: handoff_hollow_srams.py GDS OUT")
layout = db.Layout()
layout.read(sys.argv[1])
hollowed = 0
for cell in list(layout.top_cell().each_child_cell()):
    child = layout.cell(cell)
    if child.name.startswith("sky130_sram_"):
        layout.prune_subcells(cell, -1)
        child.clear()
        hollowed += 1
if hollowed == 0:
    sys.exit(f"{sys.argv[1]} places no sram")
layout.cleanup()
layout.write(sys.argv[2])
print(f"{hollowed} sram cells emptied in {sys.argv[2]}")
