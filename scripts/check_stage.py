#!/usr/bin/env python3
"""Fails a flow stage on negative slack, overflow, router violations or unrouted nets that the pending list does not name."""

import argparse
import sys

LIMITS = {
    "setup_wns_ps": ("setup", lambda v: v >= 0.0),
    "hold_wns_ps": ("hold", lambda v: v >= 0.0),
    "overflow": ("overflow", lambda v: v == 0),
    "router_violations": ("drc", lambda v: v == 0),
    "unrouted_nets": ("unrouted", lambda v: v == 0),
    "unconstrained_endpoints": ("unconstrained", lambda v: v == 0),
}
REQUIRED = ("setup_wns_ps", "hold_wns_ps")


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    for line in open(args.report):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    stage = figures.get("stage", "?")
    keys = pending_keys(args.pending)
    failed = passed = 0
    for name in REQUIRED:
        if name not in figures:
            print(f"FAIL {args.report} has no {name}")
            failed += 1
    for name, (short, good) in LIMITS.items():
        if name not in figures:
            continue
        try:
            value = float(figures[name])
        except ValueError:
            print(f"FAIL {name} reads '{figures[name]}', not a number")
            failed += 1
            continue
        key = f"flow-{args.level}-{short}"
        if good(value):
            print(f"pass {stage} {name} {value:g}")
            passed += 1
        elif key in keys:
            print(f"open {stage} {name} {value:g}, listed as {key}")
            passed += 1
        else:
            print(f"FAIL {stage} {name} {value:g}, and {key} is not in {args.pending}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
