#!/usr/bin/env python3
"""usage: eco_layers.py BASE.def ECO.def NETS.txt

Lists, for the metal-only ECO, the wire length and via count of the touched
nets (NETS.txt) on each metal and via layer in the base and after the
change, and so the layers that changed. Fails unless the supply nets
(SPECIALNETS), the placed cells (COMPONENTS) and the ports (PINS) of both
files are equal line for line, since a metal-only change keeps all of them.
"""
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: no {name} section in {path}")
    return match.group(1)


def layer_use(nets_body, names, units):
    wires, vias = {}, {}
    for entry in nets_body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for part in re.split(r"\+ ROUTED|NEW", entry):
            found = re.match(r"\s*(M\d+)\s+(.*)", part, re.S)
            if not found:
                continue
            layer, rest = found.groups()
            last, points = None, []
            for x, y, via in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*([A-Za-z]\w*)?", rest):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                points.append(last)
                if via and via != "RECT":
                    vias[via] = vias.get(via, 0) + 1
            for a, b in zip(points, points[1:]):
                wires[layer] = wires.get(layer, 0.0) + (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
    return wires, vias


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, eco_path, nets_path = sys.argv[1:]
    base, eco = open(base_path).read(), open(eco_path).read()
    names = {line.split()[0] for line in open(nets_path) if line.strip()}
    if not names:
        sys.exit(f"FAIL: {nets_path} lists no net")
    for name in ("SPECIALNETS", "COMPONENTS", "PINS"):
        if section(base, name, base_path) != section(eco, name, eco_path):
            sys.exit(f"FAIL: {name} differ between {base_path} and {eco_path}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", eco).group(1))
    before = layer_use(section(base, "NETS", base_path), names, units)
    after = layer_use(section(eco, "NETS", eco_path), names, units)
    if not after[0]:
        sys.exit(f"FAIL: the touched nets have no routing in {eco_path}")
    print(f"touched nets: {len(names)}; supply nets, cells and ports equal to the base")
    print(f"{'layer':8} {'base':>10} {'after':>10}  changed")
    for layer in sorted(set(before[0]) | set(after[0]), key=lambda n: int(n[1:])):
        old, new = before[0].get(layer, 0.0), after[0].get(layer, 0.0)
        print(f"{layer:8} {old:9.1f}u {new:9.1f}u  {'yes' if abs(old - new) > 1e-6 else 'no'}")
    for via in sorted(set(before[1]) | set(after[1])):
        old, new = before[1].get(via, 0), after[1].get(via, 0)
        print(f"{via:8} {old:10d} {new:10d}  {'yes' if old != new else 'no'}")


if __name__ == "__main__":
    main()
