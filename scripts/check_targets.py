#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# TARGETS
# name, figure, least, most, unit, pending row that lists a known miss
TARGETS = [
    ("tile SLVT share", "tile_slvt_share", None, 35.0, "%", None),
    ("row SLVT share, own cells", "row_slvt_share", None, 35.0, "%", None),
    ("tile utilization, 62% within 1 point", "tile_utilization", 61.0, 63.0, "%", "tile_utilization"),
    ("row outline, about 24:1", "row_outline_ratio", 23.5, 24.5, ":1", "row_outline"),
    ("channel width between tiles", "row_channel_max", None, 12.0, "um", None),
    ("tile insertion at SS, mean", "tile_insertion_mean", None, 197.0, "ps", None),
    ("tile skew at SS", "tile_skew", None, 51.0, "ps", None),
    ("row insertion at the tile pins, SS mean", "row_tile_pin_mean", None, 517.0, "ps", "row_clock"),
    ("row insertion T at SS", "row_insertion_T", None, 714.0, "ps", "row_clock"),
    ("row skew at the tile pins, SS", "row_tile_pin_skew", None, 51.0, "ps", "row_clock"),
    ("row skew, row registers and tile interiors, SS", "row_register_skew", None, 60.0, "ps", None),
]
for level in ("tile", "row"):
    for kind in ("clock", "data"):
        TARGETS.append((f"{level} parasitics against sign-off's, {kind} sinks over the tolerance",
                        f"{level}_parasitics_{kind}_over", None, 0.0, "count", None))
    TARGETS.append((f"{level} parasitics against sign-off's, sinks timed in one only",
                    f"{level}_parasitics_unmatched", None, 0.0, "count", None))
for mode in ("func", "shift"):
    TARGETS.append((f"flat setup WNS, {mode} at SS", f"flat_setup_{mode}_SS", 0.0, None, "ps", "flat_timing"))
    for corner in ("SS", "FF"):
        TARGETS.append((f"flat hold WNS, {mode} at {corner}", f"flat_hold_{mode}_{corner}", 0.0, None, "ps", "flat_timing"))

# Figures printed beside the targets, judged by none.
NOTES = ["tile_parasitics_clock_worst", "tile_parasitics_data_worst", "row_parasitics_clock_worst",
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
