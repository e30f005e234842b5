#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The row's ports carry the tile's index before the bit (yp_in_flit_4[74]) or
# at the end (yp_in_valid_4); the tile's port is the name without it.
ROW_PORT = re.compile(r"^(\w+?)_(\d)(\[\d+\])?$")
GROUPS = [("config and reset inputs", "input", re.compile(r"^(cfg_|noc_rst_n)")),
          ("Y credit inputs", "input", re.compile(r"^y[pm]_in_credit")),
          ("Y inputs", "input", re.compile(r"^y[pm]_in_")),
          ("local inputs", "input", re.compile(r"^lcl_")),
          ("Y outputs", "output", re.compile(r"^y[pm]_out_")),
          ("local outputs", "output", re.compile(r"^lcl_"))]


def read(path, row):
    slack = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("input", "output"):
            sys.exit(f"{path}:{number}: not a port slack line: {line!r}")
        direction, name, value = fields[0], fields[1], float(fields[2])
        if row:
            match = ROW_PORT.match(name)
            if not match:
                sys.exit(f"{path}:{number}: {name} names no tile")
            name = match.group(1) + (match.group(3) or "")
        key = (direction, name)
        slack[key] = min(slack.get(key, value), value)
    return slack


def main():
    parser = argparse.ArgumentParser()
    for level in ("tile", "row"):
        for corner in ("SS", "FF"):
            parser.add_argument(f"--{level}-{corner.lower()}", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="report")
    parser.add_argument("--table", type=pathlib.Path, required=True, help="figures for check_targets.py")
    args = parser.parse_args()

    lines = ["Tile's slack less the row's (worst of the eight tiles) at the Y, local, configuration and reset ports, ps",
             f"{'ports':<24} {'count':>5} {'setup SS max':>13} {'setup SS min':>13} {'hold FF max':>12} {'hold FF min':>12}"]
    figures = []
    over = {"setup": [], "hold": []}
    for check, corner in (("setup", "ss"), ("hold", "ff")):
        tile = read(getattr(args, f"tile_{corner}"), False)
        row = read(getattr(args, f"row_{corner}"), True)
        if set(tile) != set(row):
            missing = sorted(set(tile) ^ set(row))[:5]
            sys.exit(f"tile and row time different ports at {corner.upper()}: {missing}")
        over[check] = {key: tile[key] - row[key] for key in tile}
    groups = {label: [] for label, _, _ in GROUPS}
    for key in over["setup"]:
        label = next((label for label, direction, pattern in GROUPS if key[0] == direction and pattern.match(key[1])), None)
        if label is None:
            sys.exit(f"{key[1]} is in no group")
        groups[label].append(key)
    for label, keys in groups.items():
        if not keys:
            sys.exit(f"no ports in the group {label}")
        setup = [over["setup"][key] for key in keys]
        hold = [over["hold"][key] for key in keys]
        lines.append(f"{label:<24} {len(keys):>5} {max(setup):>13.1f} {min(setup):>13.1f} {max(hold):>12.1f} {min(hold):>12.1f}")
        tag = label.lower().replace(" ", "_")
        figures += [(f"port_offset_setup_{tag}", max(setup)), (f"port_offset_hold_{tag}", max(hold))]
    args.out.write_text("\n".join(lines) + "\n")
    args.table.write_text("".join(f"{name}\t{value:.1f}\tps\n" for name, value in figures))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
