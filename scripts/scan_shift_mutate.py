#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from scan_shift_chains import drivers, parse, trace

# cut: the middle cell of a chain loses its SCD connection
# reset: the middle cell with a reset pin is held in reset
if len(sys.argv) != 5 or sys.argv[1] not in {"cut", "reset"}:
    print("usage: scan_shift_mutate.py cut|reset CHAIN NETLIST OUT")
    sys.exit(2)
fault, chain, netlist, out = sys.argv[1], int(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])

instances, assigns = parse(netlist)
cells, _ = trace(instances, assigns, drivers(instances))[chain]
middle = cells[len(cells) // 2:]
if fault == "reset":
    middle = [name for name in middle if "RESET_B" in instances[name][1]]
if not middle:
    print(f"FAIL chain {chain} has no cell to change")
    sys.exit(1)
name = middle[0]

text = netlist.read_text()
start = text.index(f"\\{name} ") if f"\\{name} " in text else text.index(f" {name} ")
end = text.index(";", start)
pin, value = ("SCD", "1'b0") if fault == "cut" else ("RESET_B", "1'b0")
statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
if count != 1:
    print(f"FAIL no {pin} pin on {name}")
    sys.exit(1)
out.write_text(text[:start] + statement + text[end:])
print(f"chain {chain}: {name} with {pin} tied to {value}")
