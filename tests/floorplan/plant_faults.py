#!/usr/bin/env python3
"""Plants one fault a copy in a placed bank DEF and expects the floorplan check to fail on each."""

import os
import re
import subprocess
import sys

FAULTS = {
    "pin_north": (r"(- req_valid \+ NET req_valid .*?\+ (?:FIXED|PLACED) \( \d+ )\d+( \))", r"\g<1>90000\2"),
    "macro_turned": (r"(fakeram_256x128 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )FN", r"\1N"),
    "chain_cut": (r"\( (\S+) SI \)", r"( \1 D )"),
    "cell_in_keepout": (r"(- \S+ (?:INV|BUF)\S+ \+ PLACED \( )\d+ \d+( \))", r"\g<1>2000 40000\2"),
}


def main():
    source, check = sys.argv[1], sys.argv[2:]
    text = open(source).read()
    work = "build/floorplan_faults"
    os.makedirs(work, exist_ok=True)
    missed = 0
    for name, (pattern, replacement) in FAULTS.items():
        planted, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        if count != 1 or planted == text:
            print(f"fault {name}: could not be planted")
            missed += 1
            continue
        path = f"{work}/{name}.def"
        open(path, "w").write(planted)
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", path] + check,
                             capture_output=True, text=True)
        failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode == 0 or not failures:
            print(f"fault {name}: not caught")
            missed += 1
        else:
            print(f"fault {name}: caught, {failures[0]}")
    print(f"{len(FAULTS) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
