#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import subprocess
import sys

CHECK = "scripts/check_targets.py"
sys.path.insert(0, "scripts")
from check_targets import SLVT_MAX  # noqa: E402


# PLANTING

def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def substitute(text, pattern, replacement):
    planted, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1 or planted == text:
        raise ValueError(f"no match for {pattern}")
    return planted


def widen_outline(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = map(int, die.groups())
    return substitute(text, re.escape(die.group(0)),
                      f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 5 // 4} {y1} )")


def move_component(name, dx_um):
    def plant(text):
        pattern = rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
        found = re.search(pattern, text, re.M)
        if not found:
            raise ValueError(f"no placement of {name}")
        x = int(found.group(2)) + int(dx_um * units(text))
        return substitute(text, pattern, rf"\g<1>{x}\g<3>")
    return plant


def turn_component(name, orient):
    return lambda text: substitute(text, rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )\w+",
                                   rf"\g<1>{orient}")


def move_pin(name, x_um):
    def plant(text):
        pattern = rf"(- {re.escape(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \))"
        planted, count = re.subn(pattern, rf"\g<1>{int(x_um * units(text))}\g<2>", text, count=1, flags=re.S)
        if count != 1:
            raise ValueError(f"no pin {name}")
        return planted
    return plant


def swap_to_slvt(text):
    # Rename just enough LVT logic cells to SLVT to put the share half a point over the limit,
    # so the check is held near its threshold rather than at an obvious extreme.
    component = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(SL|L|R)( )", re.M)
    logic = [m for m in component.finditer(text) if not m.group(2).startswith(("FILLER", "TAPCELL", "DECAP"))]
    slvt = sum(m.group(3) == "SL" for m in logic)
    needed = math.ceil((SLVT_MAX + 0.5) / 100 * len(logic)) - slvt
    if needed <= 0:
        raise ValueError("the layout is over the SLVT limit already")
    renamed = 0

    def rename(match):
        nonlocal renamed
        if renamed < needed and match.group(3) == "L" and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
            renamed += 1
            return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
        return match.group(0)
    planted = component.sub(rename, text)
    if renamed != needed:
        raise ValueError(f"only {renamed} of {needed} LVT cells to rename")
    return planted


def cut_short(text):
    return text[:len(text) * 3 // 5]


def other_layout(report):
    report["inputs"] = {path: "0" * 64 if path.endswith(".def") else value
                        for path, value in report.get("inputs", {}).items()}
    return report


def set_figure(value, design=None):
    def plant(report):
        if design:
            report["top"] = design
        if value is None:
            del report["figures"]["ir_drop_pct"]
        else:
            report["figures"]["ir_drop_pct"] = value
        return report
    return plant


# RUNS

def run_check(level, inputs, args):
    command = [sys.executable, CHECK, "--level", level, "--def", inputs["def"], "--lef"] + args.lef
    if level == "top":
        command += [args.bank_lef, "--limits", args.top_limits,
                    "--bank-report", args.bank_report, "--bank-limits", args.bank_limits]
    else:
        command += ["--limits", args.bank_limits]
    command += ["--report", inputs["report"]]
    run = subprocess.run(command, capture_output=True, text=True)
    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    if run.returncode == 0 and failures:
        failures.append("FAIL exit 0 despite failures")
    if run.returncode not in (0, 1) or "Traceback" in run.stderr:
        failures.append(f"FAIL the check crashed: {run.stderr.strip().splitlines()[-1:]}")
    return run.returncode, failures


def write_def(source, plant, path):
    with open(source) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(plant(text))


def write_report(source, plant, path):
    with open(source) as handle:
        report = json.load(handle)
    with open(path, "w") as handle:
        json.dump(plant(report), handle)


def main():
    parser = argparse.ArgumentParser(description="Plants one bad input per target and expects the check to fail.")
    parser.add_argument("--bank-def", required=True, help="routed bank")
    parser.add_argument("--bank-placed-def", required=True, help="placed bank, whose utilization is in the band")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--bank-lef", required=True, help="the bank abstract that the top DEF was placed with")
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--bank-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--work", default="build/targets/faults")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # STAND-IN TOP REPORT
    # The top has no sign-off report until it is routed. A copy of the bank's report renamed to
    # the top stands in for it, so that the top's own drop can be held to its share.
    good_top = f"{args.work}/top_report_good.json"
    try:
        write_report(args.bank_report, set_figure(1.5, "texture_cache"), good_top)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL no stand-in top report from {args.bank_report}: {error!r}")
        return 1

    bank = {"def": args.bank_def, "report": args.bank_report}
    placed = {"def": args.bank_placed_def, "report": args.bank_report}
    top = {"def": args.top_def, "report": good_top}
    faults = [
        ("utilization_outline", "bank", placed, "def", widen_outline, "FAIL utilization"),
        ("slvt_swapped", "bank", bank, "def", swap_to_slvt, "FAIL SLVT share"),
        ("slvt_swapped_top", "top", top, "def", swap_to_slvt, "FAIL SLVT share"),
        ("channel_widened", "top", top, "def", move_component("u_bank1", 20.0), "FAIL channels over"),
        ("sm_pin_out_of_span", "top", top, "def", move_pin("sm1_req_valid", 100.0), "FAIL 1 SM pins off"),
        ("pin_on_west", "top", top, "def", move_pin("l2_req_valid", 0.0), "FAIL 1 pins on the west edge"),
        ("bank_turned", "top", top, "def", turn_component("u_bank5", "N"), "FAIL bank orientations"),
        ("ir_bank_high", "bank", bank, "report", set_figure(1.2), "FAIL ir_drop_bank 1.200% is over"),
        ("ir_top_high", "top", top, "report", set_figure(2.5, "texture_cache"), "FAIL ir_drop_top 2.500% is over"),
        ("ir_sum_over", "top", top, "report", set_figure(2.4, "texture_cache"), "FAIL IR drop of bank and top"),
        ("ir_figure_missing", "bank", bank, "report", set_figure(None), "FAIL ir_drop_bank missing"),
        ("ir_report_of_other_layout", "bank", bank, "report", other_layout, "was not made from"),
        ("def_cut_short", "bank", bank, "def", cut_short, "read in part"),
    ]

    clean = {}
    missed = 0
    for name, level, base, kind, plant, expected in faults:
        key = (level, base["def"], base["report"])
        if key not in clean:
            clean[key] = run_check(level, base, args)[1]
        if any(expected in line for line in clean[key]):
            print(f"fault {name}: not shown, the clean input already fails with {expected!r}")
            missed += 1
            continue

        planted = dict(base)
        planted[kind] = f"{args.work}/{name}.{'def' if kind == 'def' else 'json'}"
        try:
            if kind == "def":
                write_def(base["def"], plant, planted["def"])
            else:
                write_report(base["report"], plant, planted["report"])
        except (OSError, ValueError, KeyError, AttributeError) as error:
            print(f"fault {name}: could not be planted ({error})")
            missed += 1
            continue

        status, failures = run_check(level, planted, args)
        hits = [line for line in failures if expected in line]
        if status != 1 or not hits:
            print(f"fault {name}: not caught (exit {status}); {failures[:2]}")
            missed += 1
        else:
            print(f"fault {name}: caught, {hits[0]}")
            if kind == "def":
                os.remove(planted["def"])
    print(f"{len(faults) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
