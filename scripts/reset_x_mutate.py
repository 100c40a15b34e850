#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# rtl: drop the reset assignment of one register
# netlist: tie the reset pins of the cells whose name starts with a prefix inactive
if len(sys.argv) != 5 or sys.argv[1] not in {"rtl", "netlist"}:
    print("usage: reset_x_mutate.py rtl|netlist FILE REGISTER|PREFIX OUT")
    sys.exit(2)
form, source, target, out = sys.argv[1], Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
text = source.read_text()

if form == "rtl":
    text, count = re.subn(rf"^\s*{re.escape(target)} <= '0;\n", "", text, count=1, flags=re.M)
else:
    def untie(match):
        return re.sub(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1(1'b1)", match.group(0))
    text, count = re.subn(rf"\\{re.escape(target)}\S*\s+\([^;]*;", untie, text)

if count == 0:
    print(f"FAIL nothing matches {target} in {source}")
    sys.exit(1)
out.write_text(text)
print(f"{count} {'assignment' if form == 'rtl' else 'cells'} of {target} left without reset")
