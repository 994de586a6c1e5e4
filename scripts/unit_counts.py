#!/usr/bin/env python3
"""Counts cells and flip-flops by unit in a flat netlist.

Usage: python3 scripts/unit_counts.py NETLIST

A unit is the first level of the instance path (u_bcast, gen_lane[0], ...);
cells at the top level (tie, buffer and glue cells) count as "top". A
flip-flop is a cell whose master begins with DFF or SDF. Prints one
tab-separated row a unit, then the totals. Exits 1 on a netlist without
cells.
"""
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(gen_lane\[\d+\]|u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top"


def main():
    if len(sys.argv) != 2:
        print("usage: unit_counts.py NETLIST", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    cells = collections.Counter()
    flops = collections.Counter()
    for master, name in CELL.findall(text):
        if master in KEYWORDS:
            continue
        unit = unit_of(name)
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
    if not cells:
        print(f"unit_counts: FAIL no cells in {sys.argv[1]}")
        return 1
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit}\t{cells[unit]}\t{flops[unit]}")
    print(f"total\t{sum(cells.values())}\t{sum(flops.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
