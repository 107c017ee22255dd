#!/usr/bin/env python3
"""Current into each M9 supply strap of the top, from a sign-off run's IR segment currents.

The sign-off command's static IR analysis writes, for each supply net, the current of every
grid segment (ir/NET.current.csv). The block is fed over its M9 straps, so the current that
the chip must deliver into a strap is the sum over the M8-to-M9 vias under it. Each strap
is classed by where it stands: over a bank column, over the hub between two columns, or
over the east region. The bank columns are read from the routed top's DEF.

Usage: strap_currents.py SIGNOFF_FOLDER --def TOP.def [--bank-width UM] [--east UM]
It fails on a missing file, a line it cannot read, a rail whose straps carry no via current,
or a via more than EDGE um off every strap.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

STRAP_WIDTH = 1.6
FIRST = {"VDD": 19.94, "VSS": 27.94}
PITCH = 50.0
COUNT = 20
# The analysis puts a via's node on its own grid, up to a quarter of a micron off the strap.
EDGE = 0.5


def bank_columns(def_path, width):
    units = None
    xs = set()
    text = Path(def_path).read_text()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        sys.exit(f"strap_currents: {def_path} has no UNITS line")
    units = int(m.group(1))
    for m in re.finditer(r"-\s+\S+\s+texture_bank\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        xs.add(int(m.group(1)) / units)
    if not xs:
        sys.exit(f"strap_currents: no placed texture_bank in {def_path}")
    return sorted((x, x + width) for x in xs)


def strap_currents(csv_path, net):
    straps = [0.0] * COUNT
    vias = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
            sys.exit(f"strap_currents: {csv_path} does not start with the segment header")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"strap_currents: {csv_path}: cannot read {row}")
            layers = {row[0], row[3]}
            if layers != {"M8", "M9"}:
                continue
            try:
                x = float(row[1])
                current = abs(float(row[6]))
            except ValueError:
                sys.exit(f"strap_currents: {csv_path}: cannot read {row}")
            n = round((x - FIRST[net] - STRAP_WIDTH / 2) / PITCH)
            left = FIRST[net] + n * PITCH
            if not (0 <= n < COUNT and left - EDGE <= x <= left + STRAP_WIDTH + EDGE):
                sys.exit(f"strap_currents: {net} via at x = {x} lies under no strap")
            straps[n] += current
            vias += 1
    if not vias or not any(straps):
        sys.exit(f"strap_currents: no M8-to-M9 via current for {net} in {csv_path}")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off run's folder, holding ir/")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bank-width", type=float, default=143.424)
    parser.add_argument("--east", type=float, default=962.06, help="west edge of the east region (um)")
    args = parser.parse_args()

    columns = bank_columns(args.def_path, args.bank_width)
    print(f"bank columns (um): {', '.join(f'{a:.2f} to {b:.2f}' for a, b in columns)}")
    print("rail  total_mA  mean_mA  largest_mA  at_x_um  banks_mA      hub_mA        east_mA  straps b/h/e")
    for net in ("VDD", "VSS"):
        straps = strap_currents(Path(args.folder) / "ir" / f"{net}.current.csv", net)
        classes = {"bank": [], "hub": [], "east": []}
        for n, amps in enumerate(straps):
            middle = FIRST[net] + n * PITCH + STRAP_WIDTH / 2
            if middle >= args.east:
                kind = "east"
            elif any(a <= middle <= b for a, b in columns):
                kind = "bank"
            else:
                kind = "hub"
            classes[kind].append(amps * 1e3)
        total = sum(straps) * 1e3
        largest = max(straps)
        at = FIRST[net] + straps.index(largest) * PITCH
        span = lambda values: f"{min(values):.1f} to {max(values):.1f}" if values else "-"
        print(f"{net:<5} {total:8.1f}  {total / COUNT:7.1f}  {largest * 1e3:10.1f}  {at:7.2f}  "
              f"{span(classes['bank']):<12}  {span(classes['hub']):<12}  {span(classes['east']):<7}  "
              f"{len(classes['bank'])}/{len(classes['hub'])}/{len(classes['east'])}")
        for n, amps in enumerate(straps):
            print(f"  {net} strap {n:2d} x = {FIRST[net] + n * PITCH:7.2f} um  {amps * 1e3:6.1f} mA")


if __name__ == "__main__":
    main()
