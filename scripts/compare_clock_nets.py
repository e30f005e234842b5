#!/usr/bin/env python3
"""Compares the routed tree's nets between two tables of clock_nets.tcl."""
import argparse
import pathlib
import re
import sys

TREE = re.compile(r"^noc_clk_(centre|(trunk|h1|h2|h3|tile|feed)_\w+?)(_net)?$")


def read(path):
    lines = path.read_text().splitlines()
    if not lines:
        sys.exit(f"{path}: empty")
    header = lines[0].split("\t")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(header, fields))
        match = TREE.match(row["net"])
        if match:
            name = re.sub(r"_net$", "", row["net"])
            nets[name] = {key[:-3]: float(value) for key, value in row.items() if key.endswith("_um")}
    if len(nets) < 25:
        sys.exit(f"{path}: {len(nets)} nets of the tree, 25 or more expected")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=pathlib.Path, required=True, help="table after the tree's own route")
    parser.add_argument("--after", type=pathlib.Path, required=True, help="table of the final layout")
    parser.add_argument("--um", type=float, default=2.0)
    parser.add_argument("--percent", type=float, default=2.0)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    missing = sorted(set(before) ^ set(after))
    lines = [f"tolerance {args.um:g} um or {args.percent:g}% of the length before, on each layer and in total"]
    moved = 0
    worst = 0.0
    for net in sorted(set(before) & set(after)):
        changes = []
        for layer in before[net]:
            difference = after[net].get(layer, 0.0) - before[net][layer]
            limit = max(args.um, before[net][layer] * args.percent / 100)
            worst = max(worst, abs(difference))
            if abs(difference) > limit:
                changes.append(f"{layer} {before[net][layer]:.1f} to {after[net].get(layer, 0.0):.1f} um")
        if changes:
            moved += 1
            lines.append(f"moved {net}: {', '.join(changes)}")
    if missing:
        lines.append(f"{len(missing)} nets in one table only: {', '.join(missing[:5])}")
    lines.append(f"{len(set(before) & set(after))} nets of the tree compared, {moved} moved, largest change {worst:.1f} um")
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    args.table.write_text(f"row_tree_nets\t{len(set(before) & set(after))}\tcount\n"
                          f"row_tree_moved\t{moved + len(missing)}\tcount\n"
                          f"row_tree_largest_change\t{worst:.1f}\tum\n")


if __name__ == "__main__":
    main()
