#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

# ASAP7 GDS numbers of M2 to M9 and V1 to V9
ROUTING_LAYERS = (20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95)
BOUNDARY_LAYER = (235, 0)
FINISHED = "DECK FINISHED"
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

# Widths and spacings of the rules seen at a cut are 44 nm or less and a tip-to-tip rule also
# looks past a line end, so a cut's markers lie within about 0.1 um of it. A window's extent
# is drawn up to about 60 nm inside its true cut line.
MARGIN_UM = 0.2


class Unreadable(Exception):
    pass


# WINDOWS

def window_numbers(folder):
    numbers = set()
    for path in glob.glob(os.path.join(folder, "window*.*")):
        match = re.fullmatch(r"window(\d+)\.(lyrdb|gds)", os.path.basename(path))
        if match:
            numbers.add(int(match.group(1)))
    return sorted(numbers)


def finished(folder, number):
    path = os.path.join(folder, f"window{number}.log")
    if not os.path.isfile(path) or not os.path.isfile(os.path.join(folder, f"window{number}.lyrdb")):
        return False
    lines = [line.strip() for line in open(path, errors="replace") if line.strip()]
    return bool(lines) and lines[-1] == FINISHED


def extent(path):
    """Inner bound of the cut rectangle, and the die box, from a window's GDS.

    Every wire segment and via of a window touches its cut rectangle, so the rectangle's
    left edge lies at or left of the leftmost right-hand end of any of them, and so on for
    the other sides. M1 and the cells' own layers are left out because a window can hold
    cell shapes well away from its rectangle.
    """
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: cannot read the GDS ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]

    left = bottom = float("inf")
    right = top_edge = float("-inf")
    shapes = 0
    for number in ROUTING_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans())
            left = min(left, box.right)
            right = max(right, box.left)
            bottom = min(bottom, box.top)
            top_edge = max(top_edge, box.bottom)
            shapes += 1
    if shapes == 0 or left >= right or bottom >= top_edge:
        raise Unreadable(f"{path}: no routing shapes to draw the window's extent from")
    window = kdb.Box(left, bottom, right, top_edge).to_dtype(layout.dbu)

    die = None
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is not None and not top.bbox_per_layer(index).empty():
        die = top.bbox_per_layer(index).to_dtype(layout.dbu)
    return window, die


# MARKERS

def rule_names(root, path):
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        rule = name.strip()
        if not rule:
            # One rule is written with a blank name; its description starts with the rule.
            rule = (category.findtext("description") or "").split(" : ")[0].strip()
        if not rule:
            raise Unreadable(f"{path}: a category has neither a name nor a description")
        names[name] = rule
    return names


def markers(path):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        raise Unreadable(f"{path}: cannot parse the marker database ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unreadable(f"{path}: not a marker database (no categories or items)")
    names = rule_names(root.find("categories"), path)

    found = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip()
        name = category[1:-1] if category.startswith("'") and category.endswith("'") else category
        if name not in names:
            raise Unreadable(f"{path}: marker of unknown category {category!r}")
        texts = [value.text or "" for value in item.iter("value")]
        points = []
        for text in texts:
            kind, _, geometry = text.partition(":")
            numbers = [float(number) for number in NUMBER.findall(geometry)]
            if kind.strip() not in ("polygon", "box", "edge", "edge-pair", "path") or len(numbers) < 4 or len(numbers) % 2:
                raise Unreadable(f"{path}: cannot read the marker value {text!r}")
            points += list(zip(numbers[0::2], numbers[1::2]))
        if not points:
            raise Unreadable(f"{path}: marker of {names[name]} has no value")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        found.append((names[name], kdb.DBox(min(xs), min(ys), max(xs), max(ys)), "|".join(texts)))
    return found


def inset(box, window, die, margin):
    """Distance of a marker inside the window's cut edges (negative past them)."""
    sides = [
        (box.left - window.left, die and window.left - die.left < margin),
        (window.right - box.right, die and die.right - window.right < margin),
        (box.bottom - window.bottom, die and window.bottom - die.bottom < margin),
        (window.top - box.top, die and die.top - window.top < margin),
    ]
    cut = [distance for distance, at_die_edge in sides if not at_die_edge]
    return min(cut) if cut else float("inf")


def listed(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        return None
    counts = {}
    for line in open(path):
        words = line.split()
        if words:
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Splits the markers of sign-off's DRC windows "
                                     "into those at a window's cut edge and those inside it.")
    parser.add_argument("folder", help="a sign-off DRC folder (windowN.gds, windowN.lyrdb, windowN.log)")
    parser.add_argument("--margin", type=float, default=MARGIN_UM, help="um from the cut edge (default %(default)s)")
    parser.add_argument("--finished-only", action="store_true",
                        help="read only windows whose log has ended, for a run still going")
    parser.add_argument("--list", action="store_true", help="print every inside marker of a rule not listed")
    args = parser.parse_args()

    numbers = window_numbers(args.folder)
    if not numbers:
        sys.exit(f"drc_window_markers: no windows (windowN.gds, windowN.lyrdb) in {args.folder}")
    unfinished = [number for number in numbers if not finished(args.folder, number)]
    if unfinished and not args.finished_only:
        sys.exit(f"drc_window_markers: {len(unfinished)} windows have no marker database or no finished log "
                 f"(window{unfinished[0]} first); give --finished-only for a run still going")
    numbers = [number for number in numbers if number not in unfinished]
    if not numbers:
        sys.exit(f"drc_window_markers: no window in {args.folder} has a finished log")
    stock = listed(args.folder)
    if stock is None and not args.finished_only:
        sys.exit(f"drc_window_markers: no violations.txt in {args.folder}")

    # split every window's markers
    rows = {}
    inside_somewhere = set()
    at_cut = []
    inside_list = []
    for number in numbers:
        try:
            window, die = extent(os.path.join(args.folder, f"window{number}.gds"))
            found = markers(os.path.join(args.folder, f"window{number}.lyrdb"))
        except Unreadable as error:
            sys.exit(f"drc_window_markers: {error}")
        for rule, box, key in found:
            row = rows.setdefault(rule, [0, 0, 0])
            row[0] += 1
            if inset(box, window, die, args.margin) < args.margin:
                row[1] += 1
                at_cut.append((rule, key, number))
            else:
                row[2] += 1
                inside_somewhere.add((rule, key))
                inside_list.append((number, rule, box))

    # at the cut here, inside in a neighbour's window
    elsewhere = {}
    for rule, key, number in at_cut:
        if (rule, key) in inside_somewhere:
            elsewhere[rule] = elsewhere.get(rule, 0) + 1

    print(f"folder      {args.folder}")
    print(f"windows     {len(numbers)} read" + (f", {len(unfinished)} not finished and not read" if unfinished else ""))
    if unfinished:
        print("not read    " + " ".join(f"window{number}" for number in unfinished))
    print(f"margin      {args.margin:.3f} um from the cut edge; a window side on the die's edge is not a cut")
    if stock is None:
        print("listed      no violations.txt yet, so no rule is known to be listed")
    print()
    print(f"{'rule':<16} {'listed':>7} {'markers':>8} {'at cut':>7} {'inside':>7} {'inside elsewhere':>17}")
    order = sorted(rows, key=lambda rule: (stock is not None and rule in stock, -rows[rule][0], rule))
    for rule in order:
        total, cut, inside = rows[rule]
        shown = "?" if stock is None else str(stock.get(rule, "no"))
        print(f"{rule:<16} {shown:>7} {total:>8} {cut:>7} {inside:>7} {elsewhere.get(rule, 0):>17}")
    for rule in sorted(set(stock or {}) - set(rows)):
        print(f"{rule:<16} {stock[rule]:>7} {0:>8} {0:>7} {0:>7} {0:>17}")
    print(f"{'all':<16} {'':>7} {sum(r[0] for r in rows.values()):>8} "
          f"{sum(r[1] for r in rows.values()):>7} {sum(r[2] for r in rows.values()):>7}")

    if args.list:
        print()
        for number, rule, box in inside_list:
            if stock is None or rule not in stock:
                print(f"inside window{number} {rule} {box}")


if __name__ == "__main__":
    main()
