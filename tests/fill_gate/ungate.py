import json
import sys

# CLOCK GATES TO ENABLES
# Each register behind a clock gate moves to the gate's input clock and keeps its
# value in every cycle that ends with the gate's enable and test pin both low.
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
module = design["modules"][sys.argv[3]]
cells = module["cells"]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != "ICGx1_ASAP7_75t_R":
        continue
    connections = cell["connections"]
    enable = new_bits(1)
    cells[name + "$enable"] = {
        "hide_name": 1, "type": "$or",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": enable},
    }
    gates[connections["GCLK"][0]] = (connections["CLK"], enable)
    del cells[name]

moved = 0
for name, cell in list(cells.items()):
    if cell["type"] == "ICGx1_ASAP7_75t_R" or "CLK" not in cell["connections"]:
        continue
    clock = cell["connections"]["CLK"][0]
    if clock not in gates:
        continue
    if cell["type"] != "$dff" or int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
        sys.exit(f"ungate: {name} is a {cell['type']} behind a clock gate")
    root, enable = gates[clock]
    width = len(cell["connections"]["D"])
    held = new_bits(width)
    cells[name + "$hold"] = {
        "hide_name": 1, "type": "$mux",
        "parameters": {"WIDTH": width},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": enable, "Y": held},
    }
    cell["connections"]["D"] = held
    cell["connections"]["CLK"] = root
    moved += 1

left = [name for name, cell in cells.items() if cell["connections"].get("CLK", [None])[0] in gates]
if left or not gates or not moved:
    sys.exit(f"ungate: {len(gates)} gates, {moved} registers moved, {len(left)} left behind")
print(f"ungate: {len(gates)} clock gates, {moved} registers moved to their root clock")
json.dump(design, open(target, "w"))
