#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# launch_table.py -- launch figures of the seed campaign as a table
# ------------------------------------------------------------------------------
# Reads run 1 (workload, workload_trip80) and run 4 (chase, flagged) of both
# grades from a campaign folder and prints each seed's launch intervals
# against the limits of the launch goals and of the bench's flagged check.
# A log without its figure, or a figure over its limit, fails the table.

import argparse
import pathlib
import re
import sys

GRADES = (("800mhz", "1.25 ns"), ("1ghz", "1.000 ns"))
FIGURES = {
    "interval": (1, r"^FIGURE launch_interval_cycles ([0-9.]+)$"),
    "trip80": (1, r"^FIGURE launch_interval_trip80_cycles ([0-9.]+)$"),
    "tags": (1, r"^NOTE run \S+, seed \d+, READ_TAGS (\d+),"),
    "flagged": (4, r"^NOTE flagged launch interval ([0-9.]+) clk_fab cycles \(design ([0-9.]+)\)$"),
}
TOLERANCE = 1.05


def read(folder, grade, seed):
    values = {}
    for name, (run, pattern) in FIGURES.items():
        log = folder / grade / f"seed{seed}" / f"run{run:02d}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        match = re.search(pattern, text, re.MULTILINE)
        values[name] = match.groups() if match else None
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="campaign folder of one simulator, e.g. build/campaign/verilator")
    parser.add_argument("--seeds", default="1-10")
    args = parser.parse_args()

    first, last = (int(value) for value in args.seeds.split("-"))
    folder = pathlib.Path(args.folder)
    misses = []
    rows = []
    for grade, period in GRADES:
        for seed in range(first, last + 1):
            values = read(folder, grade, seed)
            absent = [name for name, value in values.items() if value is None]
            if absent:
                misses.append(f"{grade} seed {seed}: no {', '.join(absent)} in its logs")
                continue
            tags = int(values["tags"][0])
            interval = float(values["interval"][0])
            trip80 = float(values["trip80"][0])
            flagged, design = (float(value) for value in values["flagged"])
            ratio = interval / max(4.0, 128.0 / tags)
            ratio80 = trip80 / max(4.0, 160.0 / tags)
            flagged_limit = design * TOLERANCE
            if ratio > 1.0:
                misses.append(f"{grade} seed {seed}: launch ratio {ratio:.3f} over 1.0")
            if grade == "1ghz" and ratio80 > 1.0:
                misses.append(f"{grade} seed {seed}: 80-cycle launch ratio {ratio80:.3f} over 1.0")
            if flagged > flagged_limit:
                misses.append(f"{grade} seed {seed}: flagged interval {flagged:.3f} over {flagged_limit:.3f}")
            rows.append((period, seed, tags, interval, ratio, trip80, ratio80, flagged, design))

    heads = ("Period", "Seed", "Tags", "64-cycle", "Ratio", "80-cycle", "Ratio", "Flagged", "Design")
    widths = (8, 4, 4, 8, 5, 8, 5, 7, 6)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for period, seed, tags, interval, ratio, trip80, ratio80, flagged, design in rows:
        cells = (period, str(seed), str(tags), f"{interval:.3f}", f"{ratio:.3f}", f"{trip80:.3f}",
                 f"{ratio80:.3f}", f"{flagged:.3f}", f"{design:.3f}")
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    for miss in misses:
        print(f"MISS {miss}", file=sys.stderr)
    return 1 if misses or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
