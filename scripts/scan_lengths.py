#!/usr/bin/env python3

import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s")
OTHER_STATE = re.compile(r"^\s*(DFF\w*|DHL\w*|DLL\w*)_ASAP7_75t_\w+\s")
TILE_INSTANCE = re.compile(r"^\s*noc_tile\s+\S+\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")


def read_chains(path):
    lengths = collections.Counter()
    with open(path) as chains:
        for line in chains:
            if line.startswith("#") or not line.strip():
                continue
            chain, _position, _flop = line.split(maxsplit=2)
            lengths[int(chain)] += 1
    return lengths


def count_cells(path):
    scan_flops = 0
    other_state = 0
    tiles = 0
    chains = 0
    with open(path) as netlist:
        for line in netlist:
            port = SCAN_PORT.match(line)
            if port and not chains:
                chains = int(port.group(1)) + 1
            elif SCAN_FLOP.match(line):
                scan_flops += 1
            elif OTHER_STATE.match(line):
                other_state += 1
            elif TILE_INSTANCE.match(line):
                tiles += 1
    return scan_flops, other_state, tiles, chains


# Every scan flop of a netlist must stand on one of its stitched chains, and no
# flop may be left without scan.
def check_netlist(name, netlist, lengths):
    scan_flops, other_state, tiles, chains = count_cells(netlist)
    stitched = sum(lengths.values())
    ok = True
    if scan_flops != stitched:
        print(f"{name}: {scan_flops} scan flops in {netlist}, {stitched} on chains", file=sys.stderr)
        ok = False
    if other_state:
        print(f"{name}: {other_state} flops or latches without scan in {netlist}", file=sys.stderr)
        ok = False
    if not chains:
        print(f"{name}: no scan_in port in {netlist}", file=sys.stderr)
        ok = False
    extra = sorted(set(lengths) - set(range(chains)))
    if extra:
        print(f"{name}: chains {extra} beyond the scan ports of {netlist}", file=sys.stderr)
        ok = False
    return ok, tiles, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--row-netlist")
    parser.add_argument("--row-chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile_lengths = read_chains(args.tile_chains)
    ok, _, count = check_netlist("tile", args.tile_netlist, tile_lengths)

    # TILE LEVEL
    if not args.row_netlist:
        lengths = {chain: tile_lengths[chain] for chain in range(count)}

    # ROW LEVEL
    else:
        row_lengths = read_chains(args.row_chains)
        row_ok, tiles, count = check_netlist("row", args.row_netlist, row_lengths)
        ok = ok and row_ok
        if tiles == 0:
            print(f"row: no noc_tile instance in {args.row_netlist}", file=sys.stderr)
            ok = False
        # Chains 0 to 9 pass every tile instance in turn.
        lengths = {chain: tiles * tile_lengths[chain] + row_lengths[chain] for chain in range(count)}

    empty = [chain for chain, length in lengths.items() if length == 0]
    if empty:
        print(f"chains {empty} hold no flop", file=sys.stderr)
        ok = False

    with open(args.out, "w") as out:
        for chain in range(count):
            out.write(f"{chain} {lengths[chain]}\n")
    for chain in range(count):
        parity = "inverting" if lengths[chain] % 2 else "non-inverting"
        print(f"chain {chain}: {lengths[chain]} flops, {parity}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
