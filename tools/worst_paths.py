#!/usr/bin/env python3
"""List the worst setup path of each register group in a synthesis timing report.

usage: worst_paths.py REPORT COUNT

Bits of one bus, and lanes or groups of one array, form one group, so that the
list shows distinct paths instead of the bits of a single one.
"""
import re
import sys


def group(name):
    name = re.sub(r"\$\S*$", "", name.split("/")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    report, count = sys.argv[1], int(sys.argv[2])
    text = open(report).read()
    paths = re.findall(r"^Endpoint (\S+), slack (\S+)\nStartpoint (\S+), ", text, re.M)
    if not paths or len(paths) != text.count("\nEndpoint ") + text.startswith("Endpoint "):
        sys.exit(f"worst_paths: {report} has no paths in the expected form")
    worst = {}
    for end, slack, start in paths:
        key = (group(start), group(end))
        if key not in worst:
            worst[key] = (float(slack), start, end)
    print(f"{'slack':>8}  start -> end")
    for (start_group, end_group), (slack, start, end) in list(worst.items())[:count]:
        print(f"{slack:8.3f}  {start_group} -> {end_group}")


if __name__ == "__main__":
    main()
