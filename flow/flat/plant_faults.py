#!/usr/bin/env python3
"""Plants one fault a copy in the flat timing reports and expects the summary to fail on each."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def set_figure(text, name, value):
    planted, count = re.subn(rf"^(figure {name}\s+)\S+$", rf"\g<1>{value}", text, flags=re.M)
    if count != 1:
        raise ValueError(f"no figure {name} to plant")
    return planted


def clean(text):
    # Every slack met and the inputs taken as sign-off's, so that only the planted fault remains.
    text = re.sub(r"^inputs \S+$", "inputs sign-off", text, flags=re.M)
    text = re.sub(r"^(figure \S+_wns_ps\s+)-?[0-9.]+$", r"\g<1>1.0", text, flags=re.M)
    text = re.sub(r"^(figure \S+_tns_ps\s+)-?[0-9.]+$", r"\g<1>0.0", text, flags=re.M)
    text = re.sub(r"^(figure \S+_violators\s+)\d+$", r"\g<1>0", text, flags=re.M)
    return text


FAULTS = {
    "setup_miss": ("func_slow", lambda t: set_figure(t, "setup_wns_ps", "-4.0"), "flat-func-slow-setup"),
    "hold_miss": ("shift_fast", lambda t: set_figure(t, "hold_wns_ps", "-0.5"), "flat-shift-fast-hold"),
    "figure_missing": ("func_fast", lambda t: re.sub(r"^figure hold_tns_ps .*\n", "", t, flags=re.M), "no figure hold_tns_ps"),
    "figure_unread": ("shift_slow", lambda t: set_figure(t, "setup_violators", "many"), "not a number"),
    "report_missing": ("shift_fast", None, "no report"),
    "development": ("func_slow", lambda t: t.replace("inputs sign-off", "inputs development"), "development inputs"),
    "unannotated": ("func_fast", lambda t: set_figure(t, "unannotated_loaded_drivers", "3"), "unannotated loaded drivers"),
    "seven_banks": ("shift_slow", lambda t: set_figure(t, "banks", "7"), "banks timed"),
}


def summary(folder, pending):
    result = subprocess.run([sys.executable, "scripts/flat_summary.py", "--reports", folder,
                             "--pending", pending, "--out", f"{folder}/summary.txt"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flat")
    parser.add_argument("--work", default="build/flat/faults")
    parser.add_argument("--tightened", help="report of func_slow with the clk period cut by --cut ps")
    parser.add_argument("--cut", type=float, default=90.0)
    parser.add_argument("--cut-spef", help="report of func_slow with nets cut from the top's SPEF")
    args = parser.parse_args()

    texts = {}
    for session in SESSIONS:
        path = f"{args.reports}/{session}.rpt"
        if not os.path.isfile(path):
            print(f"FAIL no report {path} to plant faults in")
            return 1
        texts[session] = clean(open(path).read())

    os.makedirs(args.work, exist_ok=True)
    empty = f"{args.work}/pending.empty"
    open(empty, "w").close()
    missed = 0

    def plant(name, texts, pending, expect_fail, needle):
        nonlocal missed
        folder = f"{args.work}/{name}"
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for session, text in texts.items():
            if text is not None:
                open(f"{folder}/{session}.rpt", "w").write(text)
        code, output = summary(folder, pending)
        if expect_fail and (code == 0 or needle not in output):
            print(f"FAIL {name}: the summary passed it or did not name '{needle}'")
            missed += 1
        elif not expect_fail and code != 0:
            print(f"FAIL {name}: the summary failed a clean set of reports")
            print(output)
            missed += 1
        else:
            print(f"pass {name}")

    plant("clean", texts, empty, False, "")
    for name, (session, change, needle) in FAULTS.items():
        planted = dict(texts)
        planted[session] = None if change is None else change(texts[session])
        plant(name, planted, empty, True, needle)

    # A listed miss is open, not failed.
    listed = f"{args.work}/pending.listed"
    open(listed, "w").write("flat-func-slow-setup   planted\n")
    planted = dict(texts)
    planted["func_slow"] = FAULTS["setup_miss"][1](texts["func_slow"])
    plant("setup_miss_listed", planted, listed, False, "")

    total = len(FAULTS) + 2

    # Every path inside a bank runs from clk to clk, so it loses exactly the cut.
    if args.tightened:
        total += 1
        figures = {}
        for path in (f"{args.reports}/func_slow.rpt", args.tightened):
            found = re.search(r"^figure setup_inside_bank_wns_ps\s+(-?[0-9.]+)$", open(path).read(), flags=re.M)
            figures[path] = float(found.group(1)) if found else None
        base, tightened = figures.values()
        if base is None or tightened is None or abs(base - tightened - args.cut) > 1.0:
            print(f"FAIL tightened_period: slack inside the banks {base} ps before, {tightened} ps after a {args.cut:g} ps cut")
            missed += 1
        else:
            print(f"pass tightened_period: slack inside the banks {base:.1f} ps before, {tightened:.1f} ps after")
    if args.cut_spef:
        total += 1
        found = re.search(r"^figure unannotated_loaded_drivers\s+(\d+)$", open(args.cut_spef).read(), flags=re.M)
        if not found or int(found.group(1)) == 0:
            print(f"FAIL cut_spef: {args.cut_spef} counts no unannotated driver")
            missed += 1
        else:
            print(f"pass cut_spef: {found.group(1)} loaded drivers without parasitics")

    print(f"{total - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
