#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"[^;]*;\s*", re.S)
INSTANCE = re.compile(r"\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def split_module(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"module {top} not found")
    end = text.find("endmodule", start.start())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return text[:start.start()], text[start.start():end], text[end:]


def drop_ports(header, statements, ports):
    found = set()
    port_list = header[header.index("(") + 1:header.rindex(")")]
    names = [name.strip() for name in port_list.split(",")]
    kept = [name for name in names if name not in ports]
    found.update(set(names) - set(kept))
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + header[header.rindex(")"):]

    edited = []
    for statement in statements:
        match = DECLARATION.match(statement)
        if match and match.group(3) in ports:
            statement = statement.replace(match.group(1), "wire", 1)
        edited.append(statement)

    missing = set(ports) - found
    if missing:
        fail(f"no port {', '.join(sorted(missing))}")
    return header, edited


def drop_cells(statements, patterns):
    kept, dropped = [], 0
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            dropped += 1
            continue
        kept.append(statement)
    return kept, dropped


# Swaps the first gate (by instance name) of kind FROM whose output Y drives the D pin of a
# flop under PREFIX for kind TO of the same Vt. A gate right in front of a register keeps
# the fault observable.
def plant_fault(statements, swap, prefix):
    old, new = swap.split(":")
    flops_d = set()
    gates = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if name.lstrip("\\").startswith(prefix) and "D" in pins and "CLK" in pins:
            flops_d.add(pins["D"])
        if master.startswith(old + "_") and "Y" in pins:
            gates[name] = (index, pins["Y"])

    targets = sorted(name for name, (_, net) in gates.items() if net in flops_d)
    if not targets:
        fail(f"no {old} drives a flop under {prefix}")
    index, net = gates[targets[0]]
    statements[index] = statements[index].replace(old, new, 1)
    return targets[0], net


# The flow puts a flop and a gate held by scan_en in front of every bank's scan_in. The RTL
# wires bank b's scan_in straight to the top's scan_in[4b+3:4b] (chains 4b to 4b+3), so the
# copy does too; the pins matter only in shift mode, which the check does not compare.
def rewire_bank_scan(statements):
    rewired = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) != "texture_bank":
            continue
        bank = re.fullmatch(r"u_bank(\d)", match.group(2))
        if not bank:
            fail(f"bank instance {match.group(2)} is not named u_bankN")
        first = 4 * int(bank.group(1))
        bits = ", ".join(f"scan_in[{first + bit}]" for bit in range(3, -1, -1))
        edited, count = re.subn(r"\.scan_in\(\{[^}]*\}\)", f".scan_in({{{bits}}})", statement)
        if count != 1:
            fail(f"{match.group(2)} has no scan_in bus to rewire")
        statements[index] = edited
        rewired += 1
    if rewired != 8:
        fail(f"{rewired} bank instances rewired, not 8")
    return rewired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-port", nargs="*", default=[])
    parser.add_argument("--drop-cell", nargs="*", default=[], help="masters of physical-only cells")
    parser.add_argument("--swap-gate", help="FROM:TO, cell kinds with the same pins (AND2x2:OR2x2)")
    parser.add_argument("--near", default="", help="register name prefix for --swap-gate")
    parser.add_argument("--rewire-bank-scan", action="store_true",
                        help="wire each bank's scan_in to the top's scan_in bits as the RTL does")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        before, module, after = split_module(handle.read(), args.top)
    statements = STATEMENT.findall(module)
    if "".join(statements) != module:
        fail("module body does not end in a statement")
    header, body = statements[0], statements[1:]

    if args.drop_port:
        header, body = drop_ports(header, body, set(args.drop_port))
    if args.drop_cell:
        body, dropped = drop_cells(body, args.drop_cell)
        print(f"netlist_copy: {dropped} physical-only cells dropped")
    if args.rewire_bank_scan:
        print(f"netlist_copy: scan_in of {rewire_bank_scan(body)} banks wired as in the RTL")
    if args.swap_gate:
        name, net = plant_fault(body, args.swap_gate, args.near)
        print(f"netlist_copy: {name} is now {args.swap_gate.split(':')[1]} (drives {net})")

    with open(args.out, "w") as handle:
        handle.write(before + header + "".join(body) + after)


if __name__ == "__main__":
    main()
