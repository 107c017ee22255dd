#!/usr/bin/env python3
"""Tells the cell area that each layout stage adds, by kind of cell, from the stages' DEF files."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import lef_sizes, read_def  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")

# Instance names that the flow's commands give the cells they add
KINDS = [
    ("hold buffer", re.compile(r"^hold\d")),
    ("tree buffer", re.compile(r"^clk(buf|load)")),
    ("port buffer", re.compile(r"^(input|output)\d")),
    ("pin hold buffer", re.compile(r"^pin_hold")),
    ("setup buffer", re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|gate)")),
    ("remapped cell", re.compile(r"^remap")),
]


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "other added"


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return outputs


# SOURCES OF A HOLD BUFFER
# The cone behind a buffer is walked back through combinational cells to registers, macros
# and ports, so that each hold buffer is charged to an input port, to registers or to both.
def sources(start, components, inputs, drivers, input_ports):
    found = set()
    seen = set()
    todo = [start]
    while todo:
        inst = todo.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for net in inputs.get(inst, ()):
            driver = drivers.get(net)
            if driver is None:
                continue
            source, source_pin = driver
            if source == "PIN":
                if source_pin in input_ports and source_pin != "clk":
                    found.add("port:" + re.sub(r"\[\d+\]$", "", source_pin))
                continue
            if SEQUENTIAL.match(components[source][0]):
                found.add("register")
            else:
                todo.append(source)
    return found


# Pins that a hold buffer serves, found forward through buffers and logic
def destinations(start, components, loads, outputs_of):
    found = set()
    seen = set()
    todo = [start]
    while todo and len(seen) < 40:
        inst = todo.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for net in outputs_of.get(inst, ()):
            for sink, pin in loads.get(net, ()):
                if sink == "PIN":
                    found.add("output port")
                    continue
                master = components[sink][0]
                if master.startswith("fakeram"):
                    found.add("SRAM " + re.sub(r"\[\d+\]$", "", pin))
                elif SEQUENTIAL.match(master):
                    found.add("register " + pin)
                else:
                    todo.append(sink)
    if len(found) > 2:
        return "several"
    return " and ".join(sorted(found)) or "no load"


def input_ports(path):
    text = open(path).read()
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    return {found.group(1).replace("\\", "") for found in
            re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+INPUT", section.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        lefs.extend(glob.glob(os.path.expandvars(pattern)))
    sizes = lef_sizes(lefs)
    outputs = lef_outputs(lefs)

    def area(master):
        width, height = sizes[master]
        return width * height

    previous = None
    print(f"{'stage':<14} {'kind':<18} {'cells':>7} {'area_um2':>9}")
    for stage, path in args.stage:
        _, components, _, nets = read_def(path)
        components = {name: entry for name, entry in components.items()
                      if entry[0] and not entry[0].startswith(PHYSICAL)}
        missing = {entry[0] for entry in components.values()} - set(sizes)
        if missing:
            sys.exit(f"stage_cells: no LEF size for {sorted(missing)[:4]}")
        total = sum(area(entry[0]) for entry in components.values() if not entry[0].startswith("fakeram"))
        print(f"{stage:<14} {'all cells':<18} {len(components):>7} {total:>9.1f}")
        if previous is None:
            previous = components
            continue

        # ADDED, REMOVED AND RESIZED
        rows = defaultdict(lambda: [0, 0.0])
        for name, entry in components.items():
            if name not in previous:
                row = rows[kind_of(name)]
                row[0] += 1
                row[1] += area(entry[0])
            elif previous[name][0] != entry[0]:
                row = rows["resized"]
                row[0] += 1
                row[1] += area(entry[0]) - area(previous[name][0])
        for name, entry in previous.items():
            if name not in components:
                row = rows["removed"]
                row[0] += 1
                row[1] -= area(entry[0])
        for kind, (count, delta) in sorted(rows.items(), key=lambda item: -abs(item[1][1])):
            print(f"{'':<14} {kind:<18} {count:>7} {delta:>+9.1f}")

        # HOLD BUFFERS BY SOURCE
        port_inputs = input_ports(path)
        drivers = {}
        inputs = defaultdict(list)
        outputs_of = defaultdict(list)
        loads = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if (inst == "PIN" and pin in port_inputs) or \
                        (inst in components and pin in outputs[components[inst][0]]):
                    drivers.setdefault(net, (inst, pin))
                    if inst != "PIN":
                        outputs_of[inst].append(net)
                else:
                    loads[net].append((inst, pin))
                    if inst in components:
                        inputs[inst].append(net)
        holds = [name for name in components if kind_of(name) == "hold buffer" and name not in previous]
        if holds:
            served = defaultdict(lambda: [0, 0.0])
            for name in holds:
                key = destinations(name, components, loads, outputs_of)
                served[key][0] += 1
                served[key][1] += area(components[name][0])
            for key, (count, total) in sorted(served.items(), key=lambda item: -item[1][1]):
                print(f"{'':<14}   hold before {key:<38} {count:>6} {total:>8.1f}")
            charged = defaultdict(lambda: [0, 0.0])
            for name in holds:
                found = sources(name, components, inputs, drivers, port_inputs)
                ports_found = sorted(item[5:] for item in found if item.startswith("port:"))
                if not found:
                    key = "no source"
                elif "register" in found and ports_found:
                    key = "registers and ports"
                elif "register" in found:
                    key = "registers"
                else:
                    key = "port " + ",".join(ports_found[:3]) + (" ..." if len(ports_found) > 3 else "")
                charged[key][0] += 1
                charged[key][1] += area(components[name][0])
            for key, (count, total) in sorted(charged.items(), key=lambda item: -item[1][1]):
                print(f"{'':<14}   hold from {key:<40} {count:>6} {total:>8.1f}")
        previous = components
    return 0


if __name__ == "__main__":
    sys.exit(main())
