#!/usr/bin/env python3
"""Compares two tables of arrivals written by parasitic_arrivals.tcl."""
import argparse
import pathlib
import sys


def read(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        kind, net, pin, value = fields
        rows[pin] = (kind, net, float(value))
    if not rows:
        sys.exit(f"{path}: no arrivals")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--ps", type=float, default=2.0, help="tolerance in ps")
    parser.add_argument("--percent", type=float, default=1.0, help="tolerance in percent of sign-off's value")
    parser.add_argument("--clock-ps", type=float, default=1.0, help="tolerance at clock sinks in ps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path, help="figures for the target check; the check judges them")
    parser.add_argument("--level", default="row")
    args = parser.parse_args()

    flow = read(args.flow)
    signoff = read(args.signoff)
    missing = sorted(set(signoff) ^ set(flow))
    lines = []
    worst = {"clock": (0.0, ""), "data": (0.0, "")}
    counts = {"clock": 0, "data": 0}
    failed = {"clock": 0, "data": 0}
    for pin in sorted(set(signoff) & set(flow)):
        kind, net, reference = signoff[pin]
        value = flow[pin][2]
        difference = value - reference
        limit = args.clock_ps if kind == "clock" else max(args.ps, abs(reference) * args.percent / 100)
        counts[kind] += 1
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, pin)
        if abs(difference) > limit:
            failed[kind] += 1
            if failed[kind] <= 20:
                lines.append(f"over  {kind:5} {pin} flow {value:.1f} ps, sign-off {reference:.1f} ps, {difference:+.1f} ps")
    summary = []
    for kind in ("clock", "data"):
        difference, pin = worst[kind]
        summary.append(f"{kind} sinks {counts[kind]}, over the tolerance {failed[kind]}, "
                       f"worst {difference:+.2f} ps at {pin or '-'}")
    summary.append(f"tolerance {args.clock_ps:g} ps at clock sinks; {args.ps:g} ps or {args.percent:g}% of sign-off's value, "
                   "whichever is larger, at data sinks")
    if missing:
        summary.append(f"{len(missing)} sinks timed in one table only, first {missing[0]}")
    text = "\n".join(summary + lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    if args.table:
        figures = [
            (f"{args.level}_parasitics_clock_sinks", counts["clock"], "count"),
            (f"{args.level}_parasitics_data_sinks", counts["data"], "count"),
            (f"{args.level}_parasitics_clock_over", failed["clock"], "count"),
            (f"{args.level}_parasitics_data_over", failed["data"], "count"),
            (f"{args.level}_parasitics_unmatched", len(missing), "count"),
            (f"{args.level}_parasitics_clock_worst", f"{abs(worst['clock'][0]):.2f}", "ps"),
            (f"{args.level}_parasitics_data_worst", f"{abs(worst['data'][0]):.2f}", "ps"),
        ]
        args.table.write_text("".join(f"{name}\t{value}\t{unit}\n" for name, value, unit in figures))
        return
    if any(failed.values()) or missing or not all(counts.values()):
        sys.exit("flow parasitics disagree with sign-off's")


if __name__ == "__main__":
    main()
