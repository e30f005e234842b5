#!/usr/bin/env python3
"""Holds the timing views that the row's layout stages read (views/noc_tile)
to the tile as built: the same cell, and pins and buses with the same
directions and bus types. Timing arcs and the cells' area may differ (the row
reads the tile's footprint from its abstract, which is the tile's own);
sign-off reads the tile's own views.
Usage: check_tile_libs.py KEPT_LIB BUILT_LIB [--out FILE]. Exits 1 on any
difference or on a file that does not parse."""
import argparse
import os
import re
import sys


def interface(path):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    areas = re.findall(r'^\s*area\s*:\s*([0-9.eE+-]+)', text, re.M)
    if len(cells) != 1 or not areas:
        raise ValueError(f"{path}: expected one cell with an area, found {len(cells)} cells, {len(areas)} areas")
    pins = {}
    for kind, name, body in re.findall(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)^\s*(?:timing|internal_power|\})',
                                       text, re.M | re.S):
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
        pins[name] = (kind, direction.group(1) if direction else None, bus_type.group(1) if bus_type else None)
    if not pins:
        raise ValueError(f"{path}: no pins or buses found")
    return cells[0], float(areas[0]), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kept")
    parser.add_argument("built")
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []
    try:
        kept = interface(args.kept)
        built = interface(args.built)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if kept[0] != built[0]:
        lines.append(f"cell {kept[0]} against {built[0]}")
    for name in sorted(set(kept[2]) | set(built[2])):
        if kept[2].get(name) != built[2].get(name):
            lines.append(f"{name}: {kept[2].get(name)} against {built[2].get(name)}")
    verdict = "FAIL" if lines else "PASS"
    report = [f"{verdict} {args.kept} against {args.built}: cell {built[0]}, "
              f"{len(built[2])} pins and buses, {len(lines)} differences"] + lines
    print("\n".join(report))
    if args.out:
        # Written on a pass only, so that make does not take a failed check
        # for a finished one.
        if os.path.exists(args.out):
            os.remove(args.out)
        if not lines:
            with open(args.out, "w") as handle:
                handle.write("\n".join(report) + "\n")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
