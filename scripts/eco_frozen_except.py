#!/usr/bin/env python3
"""Write the except list of the ECO sign-off configuration's [frozen] table.

usage: eco_frozen_except.py EXCEPT_TXT CONFIG

EXCEPT_TXT is the list that the ECO stage's last step writes (one name or
pattern a line: the registers that the change adds, the clock buffers that it
adds, then the release 1.0 cells that it removes). The list between the
'except = [' line and its closing ']' in CONFIG is replaced by it, six names a
line. Exits 1 on an empty list, a name with a quote, or a CONFIG without
exactly one such list.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    names = [line.strip() for line in open(sys.argv[1]) if line.strip()]
    if not names:
        sys.exit(f"eco_frozen_except: {sys.argv[1]} lists nothing")
    if any('"' in name for name in names):
        sys.exit("eco_frozen_except: a name holds a quote")
    lines = open(sys.argv[2]).read().split("\n")
    starts = [i for i, line in enumerate(lines) if line.strip() == "except = ["]
    if len(starts) != 1:
        sys.exit(f"eco_frozen_except: {sys.argv[2]} has {len(starts)} 'except = [' lines")
    start = starts[0]
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "]"), None)
    if end is None:
        sys.exit(f"eco_frozen_except: the except list in {sys.argv[2]} has no closing ']'")
    body = []
    for first in range(0, len(names), 6):
        body.append("  " + ", ".join(f'"{name}"' for name in names[first:first + 6]) + ",")
    lines[start + 1:end] = body
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(names)} names in the except list of {sys.argv[2]}")


if __name__ == "__main__":
    main()
