#!/usr/bin/env python3
"""Writes the pin order of the top's edges, from the floorplan's pin reports, as a document."""

import argparse
import re
import sys

EDGES = (("north", "x_um"), ("south", "x_um"), ("east", "y_um"))


def read_pins(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["order", "group", "pin"]:
            sys.exit(f"pin order: {path} has no pin table")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"pin order: cannot read '{line.strip()}' in {path}")
            order, group, pin, layer, position = words
            rows.append((int(order), group, pin, layer, float(position)))
    if not rows:
        sys.exit(f"pin order: no pins in {path}")
    return rows


# Consecutive bits of one bus become one entry, as name[first:last].
def runs(rows):
    entries = []
    for order, group, pin, layer, position in rows:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        last = entries[-1] if entries else None
        if (last and bit is not None and last["base"] == base and last["last"] is not None
                and bit == last["last"] + 1 and last["group"] == group):
            last["last"] = bit
            last["count"] += 1
            last["end"] = position
            continue
        entries.append({"group": group, "base": base, "first": bit, "last": bit, "count": 1,
                        "start": position, "end": position, "order": order})
    return entries


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with pins_north.txt, pins_south.txt, pins_east.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        "Pin order",
        "=========",
        "",
        "This file is written by ``scripts/pin_order.py`` from the top's floorplan reports",
        "(``make pin-order``). Each row is one port or one run of consecutive bits of a bus, in",
        "the order along the edge, from west to east on the north and south edges and from north",
        "to south on the east edge. Positions are the pin centres in um from the die's lower left",
        "corner. Pins alternate between the two layers of their edge, so a bus of n bits takes about",
        "n times half the pitch of the pair.",
        "",
    ]
    for edge, axis in EDGES:
        rows = read_pins(f"{args.reports}/pins_{edge}.txt")
        entries = runs(rows)
        layers = sorted({row[3] for row in rows})
        lines += [edge.capitalize() + " edge", "-" * (len(edge) + 5), "",
                  f"{len(rows)} pins on {' and '.join(layers)}.", ""]
        body = []
        for entry in entries:
            name = entry["base"] if entry["first"] is None else (
                f"{entry['base']}[{entry['first']}]" if entry["count"] == 1
                else f"{entry['base']}[{entry['first']}:{entry['last']}]")
            body.append((entry["order"], entry["group"], name, entry["count"],
                         f"{entry['start']:.3f}", f"{entry['end']:.3f}"))
        coordinate = axis.split("_")[0]
        lines += table(("first", "group", "pins", "count", f"{coordinate}_from", f"{coordinate}_to"), body)
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin order: {args.out}")


if __name__ == "__main__":
    main()
