#!/usr/bin/env python3
"""usage: power_breakdown.py SIGNOFF_DIR NETLIST OUT.json LIBERTY...

Breaks a tile's power at the workload into the parts that the lower-power
build works on, from a sign-off run's per-instance power table
(power/instances.tsv), its activity (activity/activity.tcl) and the routed
netlist that it timed:

- clock network: cells on the clock's path from core_clk to the register
  clock pins (tree buffers and clock gates), and the flops' clock pins;
- flop internal power other than the clock pin, by unit;
- combinational power by unit, each cell charged to the unit of the registers
  that its output reaches first;
- leakage by threshold voltage;
- each clock gate's enabled fraction.

The clock pin share of a flop is taken from the flops of the same cell whose
output does not toggle in the window: their internal power is all clock pin,
scaled by the clock pin's toggle rate. The script fails on an instance, pin
or activity that it can't place.
"""
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import parse_libs, parse_connections, unescape  # noqa: E402

FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# units, by the name of a register, first match wins
UNITS = [
    (r"^u_regfile\.g_entry\[\d+\]\.content_q", "register file entries"),
    (r"^u_regfile\.", "register file control"),
    (r"^g_lane\[\d+\]\.u_lane\.(a_q|b_q|c_q)", "lane operands"),
    (r"^g_lane\[\d+\]\.u_lane\.(function_q|dst_q|operand_issue_q)", "lane controls"),
    (r"^g_lane\[\d+\]\.u_lane\.", "lane results"),
    (r"^u_decode\.read_select", "decode read selects"),
    (r"^u_decode\.", "decode other"),
    (r"^u_resolve\.", "resolve"),
    (r"^u_export\.", "export"),
    (r"^(port_|boundary_q)", "input registers"),
]

# the combinational part is named by the registers that it feeds
LOGIC_NAMES = {
    "register file entries": "register file write (entry data)",
    "register file control": "register file control",
    "lane operands": "register file read and operand select",
    "lane controls": "lane controls",
    "lane results": "lane gate functions",
    "decode read selects": "decode",
    "decode other": "decode",
    "resolve": "resolve",
    "export": "export",
    "input registers": "input ports",
    "output ports": "export (output ports)",
}


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach "):
                break  # the loop that applies the table
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"{path}: unparsed line {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = open(path).read()
    instances = {}
    body = text[text.index(");", text.index("module")) + 2:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.S | re.M):
        cell, name = match.group(1), unescape(match.group(2))
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        instances[name] = (cell, parse_connections("(" + match.group(3) + ")", path))
    return instances


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    signoff, netlist, out = sys.argv[1:4]
    libs = parse_libs(sys.argv[4:])
    table = list(csv.DictReader(open(os.path.join(signoff, "power", "instances.tsv")), delimiter="\t"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    instances = read_netlist(netlist)
    power = {row["instance"]: row for row in table}
    # fill and decap cells are left out of a netlist that sign-off writes
    missing = [name for name, row in power.items() if name not in instances and not PHYSICAL.match(row["cell"])]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in {netlist}, such as {missing[:3]}")

    def pin_dir(cell, pin):
        pins = libs.get(cell)
        if pins is None:
            sys.exit(f"no Liberty cell {cell}")
        base = pin.split("[")[0]
        if base not in pins:
            sys.exit(f"{cell} has no pin {base}")
        return pins[base][0]

    # net graph
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            continue
        for pin, net in pins.items():
            if pin_dir(cell, pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock network: forward from core_clk through buffers, inverters and gates
    clock_cells = set()
    clock_nets = set()
    frontier = ["core_clk"]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell = instances[name][0]
            if FLOP.match(cell):
                continue
            if GATE.match(cell) and pin != "CLK":
                continue
            clock_cells.add(name)
            for opin, onet in instances[name][1].items():
                if pin_dir(cell, opin) == "output":
                    frontier.append(onet)

    # flops: clock pin share from flops whose output is quiet
    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            sys.exit(f"no activity for {key}")
        return activity[key][0]

    core_rate = activity["core_clk"][0]
    quiet = collections.defaultdict(list)
    flops = {}
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell) or name not in power:
            continue
        unit = unit_of(name)
        if unit is None:
            sys.exit(f"register {name} belongs to no unit")
        out_pin = "QN" if "QN" in pins else "Q"
        clock_rate = rate(name, "CLK")
        flops[name] = (cell, unit, clock_rate, rate(name, out_pin))
        if rate(name, out_pin) == 0 and clock_rate > 0.99 * core_rate:
            quiet[cell].append(float(power[name]["internal_w"]))
    clock_pin_w = {}
    for cell, values in quiet.items():
        values.sort()
        clock_pin_w[cell] = values[len(values) // 2]
    borrowed = {}
    for cell in {entry[0] for entry in flops.values()}:
        if cell in clock_pin_w:
            continue
        # a cell with no quiet copy takes the RVT figure of its size
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in clock_pin_w:
            sys.exit(f"no quiet {cell} or {twin} flop to take its clock pin power from")
        clock_pin_w[cell] = clock_pin_w[twin]
        borrowed[cell] = twin

    # combinational cells: the unit of the registers reached first
    def reach(name):
        seen = set()
        units = collections.Counter()
        frontier = [name]
        while frontier and len(seen) < 4000:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            cell, pins = instances[current]
            for pin, net in pins.items():
                if pin_dir(cell, pin) != "output":
                    continue
                if net in ("exp_valid", "exp_fwd", "exp_write") or re.match(r"(exp_|flag_|scan_out)", net):
                    units["output ports"] += 1
                for load, lpin in loads[net]:
                    lcell = instances[load][0]
                    if FLOP.match(lcell):
                        units[flops[load][1] if load in flops else unit_of(load)] += 1
                    elif GATE.match(lcell):
                        units["register file entries"] += 1
                    else:
                        frontier.append(load)
        return units.most_common(1)[0][0] if units else None

    parts = collections.Counter()
    pins_by_unit = collections.Counter()
    units = collections.Counter()
    leakage = collections.Counter()
    counts = collections.Counter()
    total = 0.0
    unplaced = []
    for name, row in power.items():
        cell = row["cell"]
        value = float(row["total_w"])
        total += value
        vt = cell.rsplit("_", 1)[-1]
        leakage[{"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(vt, vt)] += float(row["leakage_w"])
        if PHYSICAL.match(cell):
            parts["fill and decap"] += value
            continue
        if name not in instances:
            sys.exit(f"{name} is not in the netlist")
        if name in clock_cells:
            kind = "clock gates" if GATE.match(cell) else "clock tree buffers"
            parts[f"clock network: {kind}"] += value
            counts[kind] += 1
            continue
        if name in flops:
            fcell, unit, clock_rate, _ = flops[name]
            clock_part = min(float(row["internal_w"]), clock_pin_w[fcell] * clock_rate / core_rate)
            parts["clock network: flop clock pins"] += clock_part
            pins_by_unit[unit] += clock_part
            units[f"flops: {unit}"] += value - clock_part
            counts[f"flops: {unit}"] += 1
            continue
        unit = reach(name)
        if unit is None:
            unplaced.append(name)
            unit = "unconnected"
        units[f"logic: {LOGIC_NAMES.get(unit, unit)}"] += value
        counts[f"logic: {LOGIC_NAMES.get(unit, unit)}"] += 1
        if re.match(r"^(rebuffer|split|wire|max_cap|max_length|hold|input|output)\d*", name):
            parts["repair buffers (by name)"] += value
    gates = {}
    for name, (cell, pins) in instances.items():
        if GATE.match(cell):
            key = f"{name}.ENA"
            gates[name] = round(activity[key][1], 4) if key in activity else None
    result = {
        "total_mw": round(total * 1e3, 4),
        "clock_mw": {key: round(value * 1e3, 4) for key, value in sorted(parts.items())},
        "by_unit_mw": {key: round(value * 1e3, 4) for key, value in sorted(units.items(), key=lambda item: -item[1])},
        "flop_clock_pins_by_unit_mw": {key: round(value * 1e3, 4) for key, value in sorted(pins_by_unit.items(), key=lambda item: -item[1])},
        "counts": dict(sorted(counts.items())),
        "leakage_mw": {key: round(value * 1e3, 5) for key, value in sorted(leakage.items())},
        "flop_clock_pin_uw": {key: round(value * 1e6, 4) for key, value in sorted(clock_pin_w.items())},
        "gate_enabled_fraction": dict(sorted(gates.items())),
        "unconnected_cells": len(unplaced),
        "clock_pin_borrowed": borrowed,
    }
    if None in gates.values():
        sys.exit("a clock gate's enable has no activity")
    json.dump(result, open(out, "w"), indent=1)
    print(json.dumps({key: result[key] for key in ("total_mw", "clock_mw", "by_unit_mw", "leakage_mw", "flop_clock_pin_uw")}, indent=1))


if __name__ == "__main__":
    main()
