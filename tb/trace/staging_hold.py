#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# staging_hold.py -- staging index hold from a trace of the flagged run
# ------------------------------------------------------------------------------
# Pairs each take of a staging index with its next free, and gives the mean,
# least and most hold of line and grid indices taken in a window of cycles,
# with the mean interval between materializer starts in that window.

import argparse
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--first", type=int, default=400)
    parser.add_argument("--last", type=int, default=1000)
    args = parser.parse_args()

    taken = {}
    holds = {"line": [], "grid": []}
    starts = []
    for line in open(args.log, errors="replace"):
        match = re.match(r"^TRACE (\d+) (take|free) (line|grid) (\d+)$", line)
        if match:
            cycle, what, kind, index = int(match[1]), match[2], match[3], int(match[4])
            if what == "take":
                taken[index] = (cycle, kind)
            elif index in taken:
                start, taken_kind = taken.pop(index)
                if args.first <= start <= args.last:
                    holds[taken_kind].append(cycle - start)
            continue
        match = re.match(r"^TRACE (\d+) start$", line)
        if match and args.first <= int(match[1]) <= args.last:
            starts.append(int(match[1]))
    if not holds["line"] or not holds["grid"] or len(starts) < 2:
        print(f"staging hold: no takes, frees or starts in cycles {args.first} to {args.last}", file=sys.stderr)
        return 1
    for kind, values in holds.items():
        print(f"{kind:5s} indices {len(values):4d}  hold mean {statistics.mean(values):6.1f}  "
              f"least {min(values):4d}  most {max(values):4d} cycles")
    print(f"starts {len(starts):4d}  interval mean {(starts[-1] - starts[0]) / (len(starts) - 1):6.3f} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
