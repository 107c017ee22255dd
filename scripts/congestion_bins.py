#!/usr/bin/env python3
"""Sums the overflow of a global route's congestion report by place and direction.

The report (global_route -congestion_report_file) lists each overfull gcell edge with its
'congestion:N' and its box. The overflow is summed in bins of --dx um in x and --dy um in
y, and by direction. It fails on a report with no entries or an entry it cannot read.
Usage: congestion_bins.py REPORT [--dx 40] [--dy 25]
"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--dx", type=float, default=40.0)
    parser.add_argument("--dy", type=float, default=25.0)
    args = parser.parse_args()

    total = 0
    by_x, by_y, by_kind = collections.Counter(), collections.Counter(), collections.Counter()
    kind = congestion = None
    for number, line in enumerate(open(args.report), 1):
        if m := re.match(r"violation type: (\w+) congestion", line):
            kind, congestion = m.group(1), None
        elif m := re.search(r"congestion:(\d+)", line):
            congestion = int(m.group(1))
        elif m := re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\)", line):
            if kind is None or congestion is None:
                sys.exit(f"congestion_bins: {args.report}:{number}: a box without its type or figure")
            x, y = float(m.group(1)), float(m.group(2))
            total += congestion
            by_x[int(x // args.dx * args.dx)] += congestion
            by_y[int(y // args.dy * args.dy)] += congestion
            by_kind[kind] += congestion
            kind = congestion = None
    if not by_kind:
        sys.exit(f"congestion_bins: no overfull gcell edge in {args.report}")
    print(f"total {total} tracks: " + ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items())))
    print(f"x bins of {args.dx:g} um (from: tracks): " + ", ".join(f"{k}: {v}" for k, v in sorted(by_x.items())))
    print(f"y bins of {args.dy:g} um (from: tracks): " + ", ".join(f"{k}: {v}" for k, v in sorted(by_y.items())))


if __name__ == "__main__":
    main()
