#!/usr/bin/env python3
"""Gathers the flat timing reports into one table and fails on a miss that signoff/pending does not list."""

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
CLASSES = ("top_internal", "top_to_bank", "bank_to_top", "inside_bank", "bank_to_bank")
SESSION_FIGURES = (
    "banks",
    "unannotated_loaded_drivers",
    "partially_annotated_drivers",
    "unconstrained_endpoints",
    "unclocked_register_pins",
    "clock_bank_minus_top_ps",
)
BANKS = 8


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def read_report(path):
    figures = {}
    inputs = None
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "figure":
            figures[words[1]] = words[2]
        elif len(words) == 2 and words[0] == "inputs":
            inputs = words[1]
    return inputs, figures


def number(figures, name, problems, where):
    if name not in figures:
        problems.append(f"{where}: no figure {name}")
        return None
    if figures[name] == "none":
        return None
    try:
        return float(figures[name])
    except ValueError:
        problems.append(f"{where}: {name} reads '{figures[name]}', not a number")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flat")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/flat/summary.txt")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    problems = []
    open_items = []
    rows = []
    notes = []
    development = False

    for mode in MODES:
        for corner in CORNERS:
            where = f"{mode}_{corner}"
            path = os.path.join(args.reports, f"{where}.rpt")
            if not os.path.isfile(path):
                problems.append(f"{where}: no report at {path}")
                continue
            inputs, figures = read_report(path)
            if inputs not in ("sign-off", "development"):
                problems.append(f"{where}: the report does not say which inputs it read")
            if inputs == "development":
                development = True

            session = {name: number(figures, name, problems, where) for name in SESSION_FIGURES}
            if session["banks"] is not None and session["banks"] != BANKS:
                problems.append(f"{where}: {session['banks']:g} banks timed, not {BANKS}")
            for name in ("unannotated_loaded_drivers", "partially_annotated_drivers"):
                if session[name]:
                    problems.append(f"{where}: {session[name]:g} {name.replace('_', ' ')}")
            notes.append((where, inputs, session))

            for check in CHECKS:
                wns = number(figures, f"{check}_wns_ps", problems, where)
                tns = number(figures, f"{check}_tns_ps", problems, where)
                violators = number(figures, f"{check}_violators", problems, where)
                by_class = {}
                for name in CLASSES:
                    count = number(figures, f"{check}_{name}_endpoints", problems, where)
                    by_class[name] = number(figures, f"{check}_{name}_wns_ps", problems, where) if count else None
                key = f"flat-{mode}-{corner}-{check}"
                if wns is None:
                    status = "FAIL"
                    problems.append(f"{where}: no {check} slack")
                elif wns >= 0:
                    status = "met"
                elif key in keys:
                    status = "open"
                    open_items.append(f"{key}: {wns:.1f} ps, listed in {args.pending}")
                else:
                    status = "FAIL"
                    problems.append(f"{key}: {wns:.1f} ps at {violators or 0:g} endpoints, not in {args.pending}")
                rows.append((mode, corner, check, wns, tns, violators, by_class, status))

    def cell(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"

    lines = ["Flat timing of texture_cache with both levels extracted (ps)", ""]
    if development:
        lines += ["DEVELOPMENT INPUTS: the top is the placed netlist with estimated wires, so these figures", "are no sign-off result and the run fails.", ""]
    header = ["mode", "corner", "check", "wns", "tns", "violators", *CLASSES, "status"]
    table = [header]
    for mode, corner, check, wns, tns, violators, by_class, status in rows:
        table.append([mode, corner, check, cell(wns), cell(tns), cell(violators, 0),
                      *[cell(by_class[name]) for name in CLASSES], status])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    for row in table:
        lines.append("  ".join(text.rjust(width) if i >= 3 and i < len(header) - 1 else text.ljust(width)
                               for i, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    lines.append("session      inputs        unconstrained  unclocked  bank-top clock")
    for where, inputs, session in notes:
        lines.append(f"{where:<12} {inputs or '?':<13} {cell(session['unconstrained_endpoints'], 0):>13}  "
                     f"{cell(session['unclocked_register_pins'], 0):>9}  {cell(session['clock_bank_minus_top_ps']):>14}")
    lines.append("")
    for item in open_items:
        lines.append(f"open {item}")
    if development:
        problems.append("the reports were made on development inputs")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"{'FAILED' if problems else 'passed'}: {len(problems)} failures, {len(open_items)} open items")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
