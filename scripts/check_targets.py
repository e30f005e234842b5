#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# TARGETS
# name, figure, least, most, unit, pending row that lists a known miss
TARGETS = [
    ("tile SLVT share", "tile_slvt_share", None, 35.0, "%", "tile_slvt"),
    ("row SLVT share, own cells", "row_slvt_share", None, 35.0, "%", None),
    ("tile utilization, 62% within 1 point", "tile_utilization", 61.0, 63.0, "%", "tile_utilization"),
    ("row outline, about 24:1", "row_outline_ratio", 23.5, 24.5, ":1", "row_outline"),
    ("channel width between tiles", "row_channel_max", None, 12.0, "um", None),
    ("tile insertion at SS, mean", "tile_insertion_mean", None, 197.0, "ps", "tile_clock"),
    ("tile skew at SS", "tile_skew", None, 51.0, "ps", None),
    ("row insertion at the tile pins, SS mean", "row_tile_pin_mean", None, 517.0, "ps", "row_clock"),
    ("row insertion T at SS", "row_insertion_T", None, 714.0, "ps", "row_clock"),
    ("row skew at the tile pins, SS", "row_tile_pin_skew", None, 15.0, "ps", "row_clock"),
    ("row skew, row registers and tile interiors, SS", "row_register_skew", None, 60.0, "ps", None),
]
for level in ("tile", "row"):
    for kind in ("clock", "data"):
        TARGETS.append((f"{level} parasitics against sign-off's, {kind} sinks over the tolerance",
                        f"{level}_parasitics_{kind}_over", None, 0.0, "count", None))
    TARGETS.append((f"{level} parasitics against sign-off's, sinks timed in one only",
                    f"{level}_parasitics_unmatched", None, 0.0, "count", None))
TARGETS.append(("row tree after its route, nets moved in the final layout", "row_tree_moved", None, 0.0, "count",
                "row_tree_route"))
# The tile's windows rest on the row's tree as built: its pins' mean at SS and
# FF within WINDOW_MARGIN of the latencies in the tile's constraints, and their
# spread at most the spread there plus SPREAD_MARGIN (plan, section Clock
# insertion and port windows).
WINDOW_MARGIN = 10.0
SPREAD_MARGIN = 4.0
for corner in ("SS", "FF"):
    TARGETS.append((f"row tile pins at {corner} against the tile's constraints, mean less latency",
                    f"window_latency_{corner}", -WINDOW_MARGIN, WINDOW_MARGIN, "ps", "tile_windows"))
    TARGETS.append((f"row tile pins at {corner} against the tile's constraints, spread less spread",
                    f"window_spread_{corner}", None, SPREAD_MARGIN, "ps", "tile_windows"))
# The tile's Y and local windows must not let it read a port better than the
# row reads the same port at its worst tile (plan, section Clock insertion and
# port windows).
PORT_OFFSET_MARGIN = 3.0
for group in ("Y inputs", "Y credit inputs", "local inputs", "config and reset inputs", "Y outputs", "local outputs"):
    tag = group.lower().replace(" ", "_")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        TARGETS.append((f"tile's {check} slack at {corner} less the row's, {group}", f"port_offset_{check}_{tag}",
                        None, PORT_OFFSET_MARGIN, "ps", None))
for mode in ("func", "shift"):
    TARGETS.append((f"flat setup WNS, {mode} at SS", f"flat_setup_{mode}_SS", 0.0, None, "ps", "flat_timing"))
    for corner in ("SS", "FF"):
        TARGETS.append((f"flat hold WNS, {mode} at {corner}", f"flat_hold_{mode}_{corner}", 0.0, None, "ps", "flat_timing"))

# Figures printed beside the targets, judged by none.
NOTES = ["row_tree_nets", "row_tree_largest_change", "tile_parasitics_clock_worst", "tile_parasitics_data_worst", "row_parasitics_clock_worst",
         "row_parasitics_data_worst", "tile_parasitics_clock_sinks", "tile_parasitics_data_sinks",
         "row_parasitics_clock_sinks", "row_parasitics_data_sinks", "tile_insertion_min", "tile_insertion_max", "row_channel_min", "row_west_end", "row_east_end",
         "row_band_south", "row_band_north", "row_tile_pin_min", "row_tile_pin_max", "row_register_min",
         "row_register_max", "row_tile_depth"]


def read_table(path, figures):
    if not path.is_file():
        return f"{path} is missing"
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 3:
            figures[fields[0]] = (fields[1], fields[2])
    return None


def read_flat(folder, figures):
    """Worst setup and hold slack of each session from its summary.tsv."""
    problems = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = folder / f"{mode}_{corner}" / "summary.tsv"
            if not path.is_file():
                problems.append(f"{path} is missing")
                continue
            fields = path.read_text().split("\t")
            if len(fields) < 13 or fields[:2] != [mode, corner]:
                problems.append(f"{path} is not a session summary")
                continue
            figures[f"flat_setup_{mode}_{corner}"] = (fields[2], "ps")
            figures[f"flat_hold_{mode}_{corner}"] = (fields[7], "ps")
            figures[f"flat_setup_failing_{mode}_{corner}"] = (fields[4], "count")
            figures[f"flat_hold_failing_{mode}_{corner}"] = (fields[9], "count")
    return problems


def read_windows(sdc, figures):
    """Differences between the built tree and the tile's constraints."""
    if not sdc.is_file():
        return [f"{sdc} is missing"]
    values = dict(re.findall(r"^set (tile_pin_(?:latency|spread)_(?:ss|ff)) ([\d.]+)", sdc.read_text(), re.M))
    problems = []
    for corner, mean, spread in (("SS", "row_tile_pin_mean", "row_tile_pin_skew"),
                                 ("FF", "row_tile_pin_mean_FF", "row_tile_pin_skew_FF")):
        names = (f"tile_pin_latency_{corner.lower()}", f"tile_pin_spread_{corner.lower()}")
        missing = [name for name in names if name not in values] + [name for name in (mean, spread) if name not in figures]
        if missing:
            problems.append(f"tile windows at {corner}: no {', '.join(missing)}")
            continue
        figures[f"window_latency_{corner}"] = (f"{float(figures[mean][0]) - float(values[names[0]]):.1f}", "ps")
        figures[f"window_spread_{corner}"] = (f"{float(figures[spread][0]) - float(values[names[1]]):.1f}", "ps")
    return problems


def pending_keys(path):
    if not path.is_file():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def limit_text(least, most, unit):
    if least is not None and most is not None:
        return f"{least:g} to {most:g} {unit}"
    if most is not None:
        return f"at most {most:g} {unit}"
    return f"at least {least:g} {unit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=pathlib.Path, required=True, help="tile figures.tsv")
    parser.add_argument("--row", type=pathlib.Path, required=True, help="row figures.tsv")
    parser.add_argument("--flat", type=pathlib.Path, required=True, help="flat timing folder")
    parser.add_argument("--row-ff", type=pathlib.Path, help="row figures.tsv at FF")
    parser.add_argument("--tile-sdc", type=pathlib.Path, help="the tile's functional constraints")
    parser.add_argument("--parasitics", type=pathlib.Path, action="append", default=[],
                        help="a table of compare_parasitics.py")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--set", action="append", default=[], metavar="FIGURE:least|most=VALUE",
                        help="another limit for one run")
    args = parser.parse_args()

    figures = {}
    problems = [problem for problem in (read_table(args.tile, figures), read_table(args.row, figures)) if problem]
    problems += read_flat(args.flat, figures)
    problems += [problem for problem in (read_table(path, figures) for path in args.parasitics) if problem]
    if args.row_ff:
        corner_figures = {}
        problem = read_table(args.row_ff, corner_figures)
        if problem:
            problems.append(problem)
        figures.update({f"{name}_FF": value for name, value in corner_figures.items()})
    if args.tile_sdc:
        problems += read_windows(args.tile_sdc, figures)
    for problem in problems:
        print(f"ERROR  {problem}")

    targets = [list(target) for target in TARGETS]
    for change in args.set:
        match = re.fullmatch(r"(\w+):(least|most)=(-?[\d.]+)", change)
        chosen = [target for target in targets if match and target[1] == match.group(1)]
        if not chosen:
            sys.exit(f"check_targets: no target for {change}")
        chosen[0][2 if match.group(2) == "least" else 3] = float(match.group(3))
        print(f"NOTE   {change} for this run")

    pending = pending_keys(args.pending)
    failed = 0
    for name, figure, least, most, unit, pending_row in targets:
        limit = limit_text(least, most, unit)
        if figure not in figures:
            print(f"FAIL   {name}: no figure ({figure}), target {limit}")
            failed += 1
            continue
        text = figures[figure][0]
        try:
            value = float(text)
        except ValueError:
            print(f"FAIL   {name}: {figure} reads '{text}', target {limit}")
            failed += 1
            continue
        met = (least is None or value >= least) and (most is None or value <= most)
        extra = ""
        if figure.startswith("flat_"):
            count = figures.get(figure.replace("_setup_", "_setup_failing_").replace("_hold_", "_hold_failing_"))
            if count:
                extra = f", {count[0]} failing endpoints"
        if not met and pending_row in pending:
            extra += f", pending row {pending_row}"
        print(f"{'PASS' if met else 'FAIL'}   {name}: {text} {unit}, target {limit}{extra}")
        failed += not met

    if "tile_slvt_cells" in figures and "row_slvt_cells" in figures:
        slvt = 8 * int(figures["tile_slvt_cells"][0]) + int(figures["row_slvt_cells"][0])
        cells = 8 * int(figures["tile_cells"][0]) + int(figures["row_cells"][0])
        print(f"NOTE   SLVT share of the row with its eight tiles: {100.0 * slvt / cells:.2f} % ({slvt} of {cells})")
    for figure in NOTES:
        if figure in figures:
            print(f"NOTE   {figure}: {figures[figure][0]} {figures[figure][1]}")

    print(f"{'failed' if failed or problems else 'passed'}: {failed} of {len(targets)} targets missed, "
          f"{len(problems)} inputs not read")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
