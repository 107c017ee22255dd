import argparse
import re
import sys

# Top-level track grids (offset, pitch) in um, and the bank's own layers.
M5_X = (0.012, 0.048)
ACCESS_PITCH = {"M4": 0.048, "M6": 0.064}
PIN_LAYER = "M5"
BANK_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
EPSILON = 1e-6


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = []
    section = None
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and section is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = {"direction": None, "shapes": []}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pins[name]["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if section == "pin":
                    pins[name]["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.append((layer, box))
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == name:
                section = None
            elif words[0] == "END" and section == "obs":
                section = None
    return macro, size, pins, obstructions


def on_grid(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < EPSILON


def check(path, ports):
    macro, size, pins, obstructions = read_lef(path)
    errors = []
    if macro is None or size is None:
        return [f"{path}: no MACRO with a SIZE"]
    width, height = size

    signal_pins = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    if ports is not None:
        missing = sorted(set(ports) - set(signal_pins))
        extra = sorted(set(signal_pins) - set(ports))
        if missing:
            errors.append(f"{len(missing)} ports of the netlist have no pin, such as {missing[0]}")
        if extra:
            errors.append(f"{len(extra)} pins are not ports of the netlist, such as {extra[0]}")

    centres = []
    for name, pin in sorted(signal_pins.items()):
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            errors.append(f"{name}: direction {pin['direction']}")
        if len(pin["shapes"]) != 1:
            errors.append(f"{name}: {len(pin['shapes'])} shapes, expected one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if layer != PIN_LAYER:
            errors.append(f"{name}: on {layer}, expected {PIN_LAYER}")
        centre = (x0 + x1) / 2
        centres.append((centre, name))
        if not on_grid(centre, *M5_X):
            errors.append(f"{name}: centre x {centre:.4f} is off the M5 tracks")

        # R0 keeps the pin on the south edge, MX moves it to the north edge at the same x.
        for orientation, low, high in (("R0", y0, y1), ("MX", height - y1, height - y0)):
            edge = low if orientation == "R0" else height - high
            if abs(edge) > EPSILON:
                errors.append(f"{name}: {orientation} leaves the pin {edge:.3f} um inside the edge that faces the spine")
            for access, pitch in ACCESS_PITCH.items():
                if high - low + EPSILON < pitch:
                    errors.append(f"{name}: {orientation} span {high - low:.3f} um may miss every {access} track")

    centres.sort()
    for (left, left_name), (right, right_name) in zip(centres, centres[1:]):
        if right - left + EPSILON < M5_X[1]:
            errors.append(f"{left_name} and {right_name} are {right - left:.3f} um apart, under one M5 pitch")

    for layer, box in obstructions:
        if re.fullmatch(r"(M|V)\d+|Pad", layer) and layer not in BANK_LAYERS:
            errors.append(f"obstruction on {layer} at {box}, where the top routes over the bank")
    return errors


def verilog_ports(path, top):
    text = open(path).read()
    match = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"check_abstract: no module {top} in {path}")
    ports = []
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text[match.end():], re.M):
        names = [name.strip() for name in declaration.group(5).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                ports += [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            else:
                ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description="Hold a partition's LEF pins to the top's grid in R0 and MX.")
    parser.add_argument("lef")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="texture_bank")
    args = parser.parse_args()

    ports = verilog_ports(args.netlist, args.top) if args.netlist else None
    errors = check(args.lef, ports)
    for error in errors:
        print(f"check_abstract: {error}")
    if errors:
        sys.exit(f"check_abstract: FAIL, {len(errors)} errors in {args.lef}")
    print(f"check_abstract: PASS, {args.lef}" + (f", {len(ports)} ports" if ports else ""))


if __name__ == "__main__":
    main()
