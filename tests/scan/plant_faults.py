#!/usr/bin/env python3
"""Breaks one chain in each copy of a netlist; the chain trace and the shift simulation must each catch it."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def text_name(name):
    """How a name is spelled in the netlist text."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+'[bh][0-9a-fA-F]+", name):
        return name
    return "\\" + name + " "


def rewire(text, master, inst, pin, net):
    """Connects one pin of one instance to another net, in the text of the netlist."""
    cell = r"\S+" if master is None else re.escape(master)
    header = re.compile(r"^\s*" + cell + r"\s+" + re.escape(text_name(inst).rstrip()) + r"\s*\(", re.M)
    match = header.search(text)
    if not match:
        raise scan_chains.TraceError(f"instance {inst} not found in the text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({text_name(net)})", statement, count=1)
    if count != 1:
        raise scan_chains.TraceError(f"pin {pin} of {inst} not found")
    return text[:match.start()] + changed + text[end:]


def bank_faults(netlist):
    """Each fault: name, chain it breaks, and the planting."""
    tracer = scan_chains.Tracer(netlist)
    orders = {chain: tracer.trace(chain)["order"] for chain in range(4)}

    def pin(inst, name):
        return netlist.pin_net(inst, name)

    def master(inst):
        return netlist.instances[inst][0]

    skipped = orders[2][400]
    following = orders[2][401]
    cut = orders[1][100]
    held = orders[3][700]
    return [
        ("flop_bypassed", 2, f"SI of {following} takes the SI net of {skipped}, one stage fewer",
         lambda text: rewire(text, master(following), following, "SI", pin(skipped, "SI"))),
        ("si_on_d", 1, f"SI of {cut} joins its own D net",
         lambda text: rewire(text, master(cut), cut, "SI", pin(cut, "D"))),
        ("se_tied_low", 3, f"SE of {held} tied low",
         lambda text: rewire(text, master(held), held, "SE", "1'b0")),
    ]


# The routed repair may resize the entry gate to another threshold voltage, so its master is
# not named.
def top_faults():
    return [
        ("entry_bypassed", 36, "scan_entry_gate_36 takes scan_in[36] ahead of the entry flop, one stage fewer",
         lambda text: rewire(text, None, "scan_entry_gate_36", "A", "scan_in[36]")),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="chain table of the intact netlist")
    parser.add_argument("--files", required=True, help="file list of the intact simulation")
    parser.add_argument("--simulate", required=True, help="simulator command, with @FILES@ for the file list")
    parser.add_argument("--trace", nargs=argparse.REMAINDER, required=True, help="scan_chains.py options, last")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    source = open(args.netlist).read()
    top = "texture_bank" if args.level == "bank" else "texture_cache"
    try:
        faults = bank_faults(scan_chains.Netlist(args.netlist, top)) if args.level == "bank" else top_faults()
    except scan_chains.TraceError as error:
        print(f"FAULT FAIL the intact netlist does not trace: {error}")
        return 1
    files = open(args.files).read().split("\n")
    if args.netlist not in files:
        print(f"FAULT FAIL {args.files} does not list {args.netlist}")
        return 1

    missed = 0
    for name, chain, what, plant in faults:
        path = f"{args.work}/{name}.v"
        try:
            planted = plant(source)
        except scan_chains.TraceError as error:
            print(f"fault {name}: could not be planted, {error}")
            missed += 1
            continue
        open(path, "w").write(planted)
        print(f"fault {name} on chain {chain}: {what}")

        # Trace of the faulty copy
        trace = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "scan_chains.py"),
                                "--level", args.level, "--netlist", path, "--out", f"{args.work}/{name}.chains"]
                               + args.trace, capture_output=True, text=True)
        trace_lines = [line for line in trace.stdout.splitlines() if line.startswith("TRACE FAIL")]
        trace_caught = trace.returncode != 0 and trace_lines
        print(f"  trace: {'caught, ' + trace_lines[0] if trace_caught else 'not caught'}")

        # Simulation of the faulty copy against the intact chain table
        file_list = f"{args.work}/{name}.f"
        open(file_list, "w").write("\n".join(path if line == args.netlist else line for line in files))
        command = shlex.split(args.simulate.replace("@FILES@", file_list)) + [f"+chains={args.table}"]
        with open(f"{args.work}/{name}.log", "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, text=True)
        output = open(f"{args.work}/{name}.log").read().splitlines()
        failed = [line for line in output if re.match(r"chain\s+\d+ .* FAIL", line)]
        passed = [line for line in output if re.match(r"chain\s+\d+ .* PASS", line)]
        chains = 4 if args.level == "bank" else 37
        sim_caught = (run.returncode != 0 and len(failed) == 1 and len(passed) == chains - 1
                      and re.match(rf"chain\s+{chain} ", failed[0]) is not None)
        if sim_caught:
            print(f"  simulation: caught, exit {run.returncode}, {failed[0].strip()}")
        else:
            print(f"  simulation: not caught as planted, exit {run.returncode}, "
                  f"{len(failed)} chains failed, {len(passed)} passed (see {args.work}/{name}.log)")
        if not (trace_caught and sim_caught):
            missed += 1

    print(f"faults: {len(faults) - missed} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
