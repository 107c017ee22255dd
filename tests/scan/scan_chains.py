#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist and checks them against the flow's chain list."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}, "fakeram7_64x28": {"rd_out"}, "fakeram7_64x21": {"rd_out"}}


class TraceError(Exception):
    pass


def plain(name):
    """Netlist and Tcl spellings of one name, reduced to one form."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    """A flat structural module: its ports, instances and the drivers of its nets."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.widths = {}          # port -> (msb, lsb) or None
        self.directions = {}
        self.instances = {}       # name -> (master, {pin: [net bits, msb first]})
        self.aliases = {}         # assign left -> right
        self.parse(open(path).read())

    def parse(self, text):
        tokens = [match.group(0) for match in TOKEN.finditer(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))]
        position = 0
        found = False

        def statement(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return tokens[start:end], end + 1

        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = tokens[position + 1]
            body_start = position
            position += 2
            if plain(name) != self.top:
                while tokens[position] != "endmodule":
                    position += 1
                continue
            found = True
            _, position = statement(body_start)
            while tokens[position] != "endmodule":
                words, position = statement(position)
                if not words:
                    continue
                if words[0] in ("input", "output", "inout", "wire"):
                    self.declaration(words)
                elif words[0] == "assign":
                    left, right = self.split_assign(words[1:])
                    self.aliases[left] = right
                else:
                    self.instance(words)
            break
        if not found:
            raise TraceError(f"{self.path}: module {self.top} not found")

    def declaration(self, words):
        kind = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if kind in ("input", "output", "inout"):
                self.widths[plain(name)] = width
                self.directions[plain(name)] = kind

    def split_assign(self, words):
        equal = words.index("=")
        return self.net_bits(words[:equal])[0], self.net_bits(words[equal + 1:])[0]

    def net_bits(self, words):
        """Nets of one connection, most significant bit first."""
        if not words:
            return []
        if words[0] == "{":
            bits, group = [], []
            for word in words[1:-1]:
                if word == ",":
                    bits += self.net_bits(group)
                    group = []
                else:
                    group.append(word)
            return bits + self.net_bits(group)
        name = plain(words[0])
        if re.match(r"\d+'", name):
            return [f"const:{name}"]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) != 1:
            raise TraceError(f"{self.path}: cannot read the connection {' '.join(words)}")
        width = self.widths.get(name)
        if width:
            step = -1 if width[0] >= width[1] else 1
            return [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
        return [name]

    def instance(self, words):
        master, name = words[0], plain(words[1])
        if words[2] == "#":
            raise TraceError(f"{self.path}: parameters on instance {name} are not expected")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth, end = 0, position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = self.net_bits(words[position + 3:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def build_drivers(self, outputs_of):
        """outputs_of(master) gives the output pins of a master, with their widths."""
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                width = outputs_of(master, pin)
                if width is None:
                    continue
                for index, net in enumerate(bits):
                    bit = width[0] - index if width[0] >= width[1] else width[0] + index
                    self.drivers[net] = (name, pin, bit if len(bits) > 1 or width != (0, 0) else None)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def pin_net(self, inst, pin, bit=None):
        master, pins = self.instances[inst]
        bits = pins.get(pin)
        if not bits:
            raise TraceError(f"{inst} ({master}) has nothing on pin {pin}")
        if bit is None:
            return bits[0]
        return bits[len(bits) - 1 - bit]


def cell_kind(master):
    for prefix, kind in (("SDFH", "scan"), ("SDFL", "scan"), ("DFFHQN", "flop"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("CKINV", "inverter"), ("INV", "inverter"), ("AND2", "and")):
        if master.startswith(prefix):
            return kind
    return master


class Tracer:
    def __init__(self, netlist, bank_chains=None):
        self.netlist = netlist
        self.bank_chains = bank_chains or {}
        bank_widths, bank_directions = {}, {}
        if bank_chains is not None:
            bank_widths = bank_chains["widths"]
            bank_directions = bank_chains["directions"]

        def outputs_of(master, pin):
            if master == "texture_bank":
                if bank_directions.get(pin) != "output":
                    return None
                return bank_widths.get(pin) or (0, 0)
            if master in MACRO_OUTPUTS:
                return (127, 0) if pin in MACRO_OUTPUTS[master] else None
            return (0, 0) if pin in OUTPUT_PINS else None

        netlist.build_drivers(outputs_of)

    def driver(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("const:"):
            raise TraceError(f"the chain reaches the constant {net[6:]}")
        port = re.sub(r"\[\d+\]$", "", net)
        if self.netlist.directions.get(port) == "input":
            return net, None
        if net not in self.netlist.drivers:
            raise TraceError(f"net {net} has no driver")
        return net, self.netlist.drivers[net]

    def source_through_buffers(self, net):
        """The port or cell output behind buffers and inverters, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            net, driven = self.driver(net)
            if driven is None:
                return net, inverted
            inst, pin, _ = driven
            kind = cell_kind(self.netlist.instances[inst][0])
            if kind not in ("buffer", "inverter"):
                return f"{inst}.{pin}", inverted
            inverted ^= kind == "inverter"
            net = self.netlist.pin_net(inst, "A")
        raise TraceError(f"more than 64 buffers behind {net}")

    def clock_source(self, inst, pin="CLK"):
        """The clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = self.netlist.pin_net(inst, pin)
        for _ in range(64):
            net, driven = self.driver(net)
            if driven is None:
                return net
            driver, _, _ = driven
            master = self.netlist.instances[driver][0]
            if cell_kind(master) in ("buffer", "inverter"):
                net = self.netlist.pin_net(driver, "A")
            elif master.startswith("ICG"):
                net = self.netlist.pin_net(driver, "CLK")
            else:
                raise TraceError(f"the clock of {inst} comes from {master} {driver}")
        raise TraceError(f"the clock of {inst} passes more than 64 cells")

    def trace(self, chain):
        """Walks back from scan_out[chain] to a scan input; returns the chain's stages."""
        net = f"scan_out[{chain}]"
        scan_flops, pipeline, invert, order = 0, 0, 0, []
        visited = set()
        while True:
            net, driven = self.driver(net)
            if driven is None:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise TraceError(f"chain {chain} starts at input {net}, not at a scan input")
                start = int(match.group(1))
                break
            inst, pin, bit = driven
            if (inst, pin, bit) in visited:
                raise TraceError(f"chain {chain} loops at {inst}")
            visited.add((inst, pin, bit))
            master = self.netlist.instances[inst][0]
            kind = cell_kind(master)
            if kind == "scan" and pin == "QN":
                scan_flops += 1
                invert ^= 1
                order.append(inst)
                net = self.netlist.pin_net(inst, "SI")
            elif kind == "flop" and pin == "QN":
                pipeline += 1
                invert ^= 1
                order.append(inst)
                net = self.netlist.pin_net(inst, "D")
            elif kind in ("buffer", "inverter"):
                invert ^= kind == "inverter"
                net = self.netlist.pin_net(inst, "A")
            elif kind == "and":
                net = self.through_gate(inst, chain)
            elif master == "texture_bank" and pin == "scan_out":
                inner = self.bank_chains["chains"].get(bit)
                if inner is None:
                    raise TraceError(f"chain {chain} leaves {inst} at scan_out[{bit}], which the bank trace lacks")
                scan_flops += inner["scan_flops"]
                invert ^= inner["invert"]
                order.append(f"{inst}/chain{bit}")
                net = self.netlist.pin_net(inst, "scan_in", bit)
            else:
                raise TraceError(f"chain {chain} meets {master} {inst} at pin {pin}")
        order.reverse()
        clocks = set()
        for stage in order:
            if "/chain" in stage:
                clocks.add(self.clock_source(stage.split("/")[0], "clk"))
            else:
                clocks.add(self.clock_source(stage))
        return {"chain": chain, "start": start, "scan_flops": scan_flops, "pipeline": pipeline,
                "stages": scan_flops + pipeline, "invert": invert, "order": order, "clocks": sorted(clocks)}

    def through_gate(self, inst, chain):
        """An AND on a chain must take scan_en, uninverted, on one input and the chain on the other."""
        enable, data = [], []
        for pin in ("A", "B"):
            net = self.netlist.pin_net(inst, pin)
            source, inverted = self.source_through_buffers(net)
            (enable if source == "scan_en" and not inverted else data).append(net)
        if len(enable) != 1 or len(data) != 1:
            raise TraceError(f"chain {chain}: gate {inst} is not an AND of the chain with scan_en")
        return data[0]

    def scan_enables(self):
        """Scan flops whose SE does not come straight from scan_en."""
        stray = []
        for inst, (master, _) in self.netlist.instances.items():
            if cell_kind(master) != "scan":
                continue
            try:
                source, inverted = self.source_through_buffers(self.netlist.pin_net(inst, "SE"))
            except TraceError:
                source, inverted = None, False
            if source != "scan_en" or inverted:
                stray.append(inst)
        return stray


def expected_chains(path, level):
    """Chain lengths (and end flops for the bank) as the flow wrote them."""
    expected = {}
    for line in open(path):
        if level == "bank":
            match = re.match(r"scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)", line)
            if match:
                expected[int(match.group(1))] = {"scan_flops": int(match.group(2)), "stages": int(match.group(2)),
                                                 "first": plain(match.group(3)), "last": plain(match.group(4))}
            continue
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+)\s+bank (\S+) pin (\d+), (\d+) pipeline flops", line.strip())
        if match:
            expected[int(match.group(1))] = {"bank": match.group(2), "pin": int(match.group(3)),
                                             "pipeline": int(match.group(4))}
            continue
        match = re.fullmatch(r"(\d+)\s+(\d+) flops", line.strip())
        if match:
            expected[int(match.group(1))] = {"stages": int(match.group(2)), "pipeline": 2}
            continue
        raise TraceError(f"{path}: cannot read the line '{line.rstrip()}'")
    if not expected:
        raise TraceError(f"{path}: no chain found")
    return expected


def compare(result, expected, level, bank_results):
    """Differences between a traced chain and the flow's list."""
    problems = []
    chain = result["chain"]
    if result["start"] != chain:
        problems.append(f"starts at scan_in[{result['start']}]")
    if expected is None:
        return problems + ["not in the flow's list"]
    wanted_clock = "apb_clk" if level == "top" and chain == 36 else "clk"
    if result["clocks"] != [wanted_clock]:
        problems.append(f"clocked by {', '.join(result['clocks'])}, not by {wanted_clock} alone")
    if level == "bank":
        if result["stages"] != expected["stages"]:
            problems.append(f"{result['stages']} flops, the list has {expected['stages']}")
        if result["pipeline"]:
            problems.append(f"{result['pipeline']} plain flops on the chain")
        if result["order"] and (plain(result["order"][0]) != expected["first"] or
                                plain(result["order"][-1]) != expected["last"]):
            problems.append(f"runs from {result['order'][0]} to {result['order'][-1]}, the list has "
                            f"{expected['first']} to {expected['last']}")
        return problems
    if result["pipeline"] != expected["pipeline"]:
        problems.append(f"{result['pipeline']} pipeline flops, the list has {expected['pipeline']}")
    if "bank" in expected:
        inner = [stage for stage in result["order"] if "/chain" in stage]
        wanted = f"{expected['bank']}/chain{expected['pin']}"
        if inner != [wanted]:
            problems.append(f"passes {inner or 'no bank'}, the list has {wanted}")
        elif result["scan_flops"] != bank_results["chains"][expected["pin"]]["scan_flops"]:
            problems.append("bank part differs from the bank's chain")
    elif result["stages"] != expected["stages"]:
        problems.append(f"{result['stages']} flops, the list has {expected['stages']}")
    return problems


def trace_level(netlist_path, top, chains, bank_results=None):
    netlist = Netlist(netlist_path, top)
    tracer = Tracer(netlist, bank_results)
    results = {}
    for chain in range(chains):
        results[chain] = tracer.trace(chain)
    scan_total = sum(1 for master, _ in netlist.instances.values() if cell_kind(master) == "scan")
    on_chains = sum(1 for result in results.values() for stage in result["order"]
                    if "/chain" not in stage and cell_kind(netlist.instances[stage][0]) == "scan")
    return {"netlist": netlist, "chains": results, "scan_total": scan_total, "on_chains": on_chains,
            "stray_enables": tracer.scan_enables(), "widths": netlist.widths, "directions": netlist.directions}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", required=True, help="bank: the placement log; top: scan_chains.txt")
    parser.add_argument("--bank-netlist", help="top: the bank's netlist")
    parser.add_argument("--bank-expect", help="top: the bank's placement log")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    failures = []
    try:
        bank = None
        if args.level == "top":
            if not args.bank_netlist or not args.bank_expect:
                raise TraceError("the top needs --bank-netlist and --bank-expect")
            bank = trace_level(args.bank_netlist, "texture_bank", 4)
            bank_expected = expected_chains(args.bank_expect, "bank")
            for chain, result in bank["chains"].items():
                for problem in compare(result, bank_expected.get(chain), "bank", None):
                    failures.append(f"bank chain {chain}: {problem}")
            level = trace_level(args.netlist, "texture_cache", 37, bank)
        else:
            level = trace_level(args.netlist, "texture_bank", 4)
        expected = expected_chains(args.expect, args.level)
    except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"TRACE FAIL {error}")
        return 1

    if set(expected) != set(level["chains"]):
        failures.append(f"the list has chains {sorted(expected)}, the netlist {sorted(level['chains'])}")
    if level["on_chains"] != level["scan_total"]:
        failures.append(f"{level['scan_total'] - level['on_chains']} of {level['scan_total']} scan flops are on no chain")
    if level["stray_enables"]:
        failures.append(f"{len(level['stray_enables'])} scan flops take SE from elsewhere than scan_en, "
                        f"such as {level['stray_enables'][0]}")

    print(f"netlist {args.netlist}: {level['scan_total']} scan flops, {level['on_chains']} on the chains")
    print(f"{'chain':>5} {'scan':>6} {'stages':>6} {'parity':>9} {'clock':>8}  check")
    with open(args.out, "w") as table:
        for chain, result in sorted(level["chains"].items()):
            problems = compare(result, expected.get(chain), args.level, bank)
            failures += [f"chain {chain}: {problem}" for problem in problems]
            parity = "inverting" if result["invert"] else "direct"
            print(f"{chain:>5} {result['scan_flops']:>6} {result['stages']:>6} {parity:>9} "
                  f"{','.join(result['clocks']):>8}  "
                  f"{'; '.join(problems) if problems else 'matches the list'}")
            table.write(f"{chain} {result['stages']} {result['invert']}\n")
    for failure in failures:
        print(f"TRACE FAIL {failure}")
    if not failures:
        print(f"TRACE PASS {len(level['chains'])} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
