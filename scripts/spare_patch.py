#!/usr/bin/env python3
"""Metal-only ECO plan: a hand-written logic difference mapped onto spare cells.

usage: spare_patch.py BASE.v BASE.def SPARES.tsv NEW_SYNTH.v PATCH.txt OUT_DIR LIB...

BASE.v and BASE.def are the routed database with its spares, SPARES.tsv the
spare list that placement wrote, NEW_SYNTH.v the synthesis of the patched RTL
and PATCH.txt the difference (its head says how it is written). OUT_DIR gets
edit.tcl for the router, spares.tsv (every spare taken, with the gate that it
carries and its distance from what it connects), nets.txt (every net whose
pins change) and check.txt.

Each gate is mapped onto the free spare of its type nearest to the cells that
it connects. The patched netlist is then simulated against the synthesis, and
every register, macro input and output port must agree: over every
combination where a next state has at most 20 leaves, and on random values
otherwise. Sign-off's equivalence checks prove the result.
"""

import importlib.util
import itertools
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_cones", os.path.join(here, "eco_cones.py"))
cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cones)
cones.MACROS = ("lea_tile", "fakeram7_256x256", "fakeram7_256x32")

GATE_PINS = {
    "INV": ["A"],
    "BUF": ["A"],
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "AND2": ["A", "B"],
    "OR2": ["A", "B"],
    "XOR2": ["A", "B"],
    "NAND3": ["A", "B", "C"],
    "NOR3": ["A", "B", "C"],
    "AND3": ["A", "B", "C"],
    "AO21": ["A1", "A2", "B"],
    "OA21": ["A1", "A2", "B"],
    "AOI22": ["A1", "A2", "B1", "B2"],
    "OAI22": ["A1", "A2", "B1", "B2"],
}
# free leaves of an exhaustive check
EXACT_MAX = 20

# a wider spare stands in for a gate with its other inputs on the island's
# ties: (spare type, the gate's pins in order, constant pins). the exact type
# is taken unless a stand-in lies nearer by more than STAND_IN_PENALTY_UM.
STAND_INS = {
    "AND2": [("AND2", ["A", "B"], {}), ("AO21", ["A1", "A2"], {"B": 0}), ("AND4", ["A", "B"], {"C": 1, "D": 1})],
    "AND3": [("AND4", ["A", "B", "C"], {"D": 1})],
    "OR2": [("OR2", ["A", "B"], {}), ("OR4", ["A", "B"], {"C": 0, "D": 0}), ("OA21", ["A1", "A2"], {"B": 1})],
    "NAND2": [("NAND2", ["A", "B"], {}), ("NAND3", ["A", "B"], {"C": 1})],
    "NOR2": [("NOR2", ["A", "B"], {}), ("NOR3", ["A", "B"], {"C": 0})],
    "INV": [("INV", ["A"], {}), ("NAND2", ["A"], {"B": 1}), ("NOR2", ["A"], {"B": 0})],
    "AO21": [("AO21", ["A1", "A2", "B"], {}), ("AO32", ["A1", "A2", "B1"], {"A3": 1, "B2": 1})],
}
STAND_IN_PENALTY_UM = 20.0
# each spare already taken from an island counts as this much more distance,
# so that the patch spreads over islands and their pins stay reachable
CROWDING_PENALTY_UM = float(os.environ.get("SPARE_CROWDING_UM", "4.0"))


class Patch:
    def __init__(self, path):
        self.regs = {}
        self.ports = {}
        self.olds = {}
        self.flops = {}
        self.exacts = {}
        self.witnesses = {}
        self.gates = {}
        self.joins = []
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, rest = words[0], words[1:]
            where = f"{path}:{number}"
            if kind in ("reg", "old", "port") and len(rest) == 2:
                getattr(self, {"reg": "regs", "old": "olds", "port": "ports"}[kind])[rest[0]] = rest[1]
            elif kind == "flop" and len(rest) == 3:
                self.flops[rest[0]] = (rest[1], rest[2])
            elif kind == "exact" and len(rest) >= 2:
                self.exacts[rest[0]] = " ".join(rest[1:])
            elif kind == "witness" and len(rest) >= 4:
                self.witnesses[rest[0]] = (rest[1], rest[2], " ".join(rest[3:]))
            elif kind == "gate" and len(rest) >= 3:
                if rest[1] not in GATE_PINS or len(rest) - 2 != len(GATE_PINS[rest[1]]):
                    sys.exit(f"{where}: {rest[1]} with {len(rest) - 2} inputs is not a spare gate")
                self.gates[rest[0]] = (rest[1], rest[2:])
            elif kind == "join" and len(rest) == 2:
                self.joins.append((rest[0], rest[1]))
            else:
                sys.exit(f"{where}: unparsed line: {line.strip()}")
            names = [n for table in (self.regs, self.ports, self.olds, self.flops, self.exacts,
                                     self.witnesses, self.gates) for n in table]
            if len(names) != len(set(names)):
                sys.exit(f"{where}: {rest[0]} is named twice")


def python_expression(text):
    """A patch expression (~ & | ^ ? :) as a Python expression over ints."""
    text = text.replace("?", " if ").replace(":", " else ")
    # a ? b : c reads as (b if a else c) in Python
    match = re.search(r"\(([^()]*) if ([^()]*) else ([^()]*)\)", text)
    while match:
        condition, then, other = match.groups()
        text = text[:match.start()] + f"((({condition}) & ({then})) | (~({condition}) & ({other})))" + text[match.end():]
        match = re.search(r"\(([^()]*) if ([^()]*) else ([^()]*)\)", text)
    if " if " in text:
        sys.exit(f"a select must stand in parentheses: {text}")
    return text


def names_in(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))


def all_leaves(sim, cells, net, memo):
    """Every leaf key of a net's cone, with no bound."""
    if net in memo:
        return memo[net]
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = sim.leaf_key(current)
        if key is not None:
            if not key.startswith("const"):
                leaves.add(key)
            continue
        master, connections = sim.netlist.insts[sim.driver[current][0]]
        stack.extend(n for p, n in connections.items() if cells[master].get(p, ("", None))[0] == "input")
    memo[net] = frozenset(leaves)
    return memo[net]


def find_instance(netlist, name):
    found = [inst for inst in netlist.insts if inst == name or inst.startswith(name + "$")]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances are named {name} in the netlist")
    return found[0]


def state_pin(sim, inst):
    """The register's output pin and whether it is inverted."""
    master, connections = sim.netlist.insts[inst]
    for pin, inverted in (("QN", True), ("Q", False)):
        if pin in connections:
            return connections[pin], inverted
    sys.exit(f"{inst} has neither Q nor QN connected")


def read_def_places(path):
    places = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        places[cones.unescape(match.group(1).replace("\\", ""))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_spares(path):
    spares = []
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    header = lines[0]
    for required in ("instance", "cell", "island", "clock", "x_um", "y_um"):
        if required not in header:
            sys.exit(f"{path}: no column {required}")
    for row in lines[1:]:
        record = dict(zip(header, row))
        record["master"] = record["cell"]
        if record["clock"] == "-":
            record["clock"] = ""
        spares.append(record)
    if not spares:
        sys.exit(f"{path} lists no spare")
    return spares


def gate_type(master):
    match = re.match(r"^([A-Z]+\d*?)(x|xp)\d", master)
    return match.group(1) if match else None


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    sys.setrecursionlimit(100000)
    base_path, def_path, spares_path, new_path, patch_path, out_dir = sys.argv[1:7]
    libs = sys.argv[7:]
    cells = cones.parse_libs([p for p in libs if not any(m in p for m in cones.MACROS)])
    for path in libs:
        for macro in cones.MACROS:
            if path.endswith(f"{macro}.lib") or path.endswith(f"{macro}_slow.lib"):
                text = open(path).read()
                outputs = {m.group(1) for m in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w]+)", text)
                           if re.search(r"direction\s*:\s*output", text[m.end():m.end() + 400])}
                cones.Simulation.macro_outputs[macro] = outputs
    missing = [m for m in cones.MACROS if m not in cones.Simulation.macro_outputs]
    if missing:
        sys.exit(f"no liberty view given for {missing}")

    patch = Patch(patch_path)
    base = cones.Simulation(cones.Netlist(base_path), cells)
    places = read_def_places(def_path)
    spares = read_spares(spares_path)
    for spare in spares:
        if spare["instance"] not in base.netlist.insts:
            sys.exit(f"spare {spare['instance']} is not in {base_path}")
    os.makedirs(out_dir, exist_ok=True)
    report = []

    # names of the base
    nets = {}
    inverted = {}
    anchors = {}
    for name, inst_name in patch.regs.items():
        inst = find_instance(base.netlist, inst_name)
        net, flip = state_pin(base, inst)
        nets["~" + name if flip else name] = net
        inverted[name] = flip
        anchors[net] = places[inst]
    for name, port in patch.ports.items():
        if base.netlist.ports.get(port) != "input":
            sys.exit(f"{port} is not an input port")
        nets[name] = port
    for name, inst_name in patch.olds.items():
        inst = find_instance(base.netlist, inst_name)
        nets[name] = base.netlist.insts[inst][1]["D"]
        anchors[nets[name]] = places[inst]

    # leaves by name: a register's state is the inverse of its QN leaf
    def leaf_pattern(name, patterns):
        if name in patch.regs:
            key = base.leaf_key(nets["~" + name] if inverted[name] else nets[name])
            return key, inverted[name]
        if name in patch.ports:
            return f"port {patch.ports[name]}", False
        sys.exit(f"{name} is no register or port of the patch")

    def equal_over(expression, candidates, free=None):
        """Candidate nets equal to EXPRESSION over every combination of its leaves."""
        names = names_in(expression)
        keys = {}
        for name in names:
            if name == free:
                continue
            keys[name] = leaf_pattern(name, None)
        leaf_keys = sorted({key for key, _ in keys.values()})
        found = []
        for net in candidates:
            if net not in small_leaves:
                small_leaves[net] = cones.cone_leaves(base, net)
            leaves = small_leaves[net]
            if leaves is None or not leaves <= set(leaf_keys):
                continue
            found.append(net)
        if not found:
            return []
        count = 1 << len(leaf_keys)
        mask = (1 << count) - 1
        patterns = {}
        for index, key in enumerate(leaf_keys):
            word = ((1 << (1 << index)) - 1) << (1 << index)
            length = 1 << (index + 1)
            while length < count:
                word |= word << length
                length *= 2
            patterns[key] = word & mask
        scope = {}
        for name, (key, flip) in keys.items():
            scope[name] = (patterns[key] ^ mask) if flip else patterns[key]
        target = eval(python_expression(expression), {}, scope) & mask
        saved = cones.MASK
        cones.MASK = mask
        try:
            return [net for net in found if cones.exhaustive_value(base, net, patterns, mask) == target]
        finally:
            cones.MASK = saved

    small_leaves = {}
    memo = {}
    all_nets = sorted(n for n in base.driver if base.leaf_key(n) is None)
    missing = []
    for name, expression in patch.exacts.items():
        matches = equal_over(expression, all_nets)
        if not matches:
            missing.append(f"exact {name}: no net of the base equals {expression}")
            continue
        nets[name] = matches
        report.append(f"exact {name}: {len(matches)} nets equal {expression}")
    if missing:
        print("\n".join(report))
        sys.exit("\n".join(missing))

    # witnesses: the cone of a register's D with one net cut free
    for name, (inst_name, condition, expression) in patch.witnesses.items():
        inst = find_instance(base.netlist, inst_name)
        d_net = base.netlist.insts[inst][1]["D"]
        cone = []
        stack = [d_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or base.leaf_key(net) is not None:
                continue
            seen.add(net)
            cone.append(net)
            master, connections = base.netlist.insts[base.driver[net][0]]
            stack.extend(n for p, n in connections.items() if cells[master].get(p, ("", None))[0] == "input")
        fixed = {n: leaf_pattern(n, None) for n in names_in(expression) if n != name and n in patch.regs}
        fixed_keys = {key for key, _ in fixed.values()}
        others = [n for n in names_in(expression) + [condition] if n != name and n not in patch.regs]
        found = []
        for cut in sorted(cone):
            if cut == d_net:
                continue
            if all_leaves(base, cells, cut, memo) & fixed_keys:
                continue
            if cut_check(base, cells, d_net, cut, fixed, others, nets, name, condition, expression):
                found.append(cut)
        if not found:
            sys.exit(f"witness {name}: no net in the cone of {inst_name}/D stands for it in {expression} while {condition}")
        # a buffered copy of the cut stands for it as well
        nets[name] = found + [net for net in all_nets if net not in found and equal_copy(base, cells, net, found)]
        report.append(f"witness {name}: {len(nets[name])} nets in the cone of {inst_name}/D and their buffered copies, while {condition}")

    write_plan(patch, patch_path, base, cells, nets, places, spares, new_path, out_dir, report, anchors)


def cut_check(base, cells, d_net, cut, fixed, others, nets, name, condition, expression):
    """D as a function of the cut net, the fixed registers and the named nets
    of the base equals EXPRESSION over every combination in which CONDITION
    is 1. The cut is free there, so it stands for NAME wherever D reads it."""
    free = {cut: name}
    for other in others:
        value = nets.get(other)
        if value is None:
            sys.exit(f"witness {name}: {other} must be defined before it")
        for net in (value if isinstance(value, list) else [value]):
            if net != cut:
                free[net] = other
    keys = {}
    stack = [d_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in free:
            continue
        key = base.leaf_key(net)
        if key is not None:
            if key.startswith("const"):
                continue
            keys[net] = key
            continue
        master, connections = base.netlist.insts[base.driver[net][0]]
        stack.extend(n for p, n in connections.items() if cells[master].get(p, ("", None))[0] == "input")
    fixed_keys = {key for key, _ in fixed.values()}
    if not set(keys.values()) <= fixed_keys:
        return False
    variables = sorted(set(free.values())) + sorted(fixed_keys)
    if len(variables) > EXACT_MAX:
        return False
    count = 1 << len(variables)
    mask = (1 << count) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        word = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < count:
            word |= word << length
            length *= 2
        patterns[variable] = word & mask
    values = {net: patterns[variable] for net, variable in free.items()}
    values.update({net: patterns[key] for net, key in keys.items()})
    value = evaluate(base, cells, d_net, values, mask)
    scope = {variable: patterns[variable] for variable in free.values()}
    for register, (key, flip) in fixed.items():
        scope[register] = (patterns[key] ^ mask) if flip else patterns[key]
    care = patterns[condition]
    return (value & care) == (eval(python_expression("(" + expression + ")"), {}, scope) & care)


def equal_copy(sim, cells, net, sources):
    """NET is driven from one of SOURCES through buffers alone."""
    seen = 0
    while seen < 8:
        driver = sim.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return False
        master, connections = sim.netlist.insts[driver[0]]
        if not master.startswith("BUF"):
            return False
        net = connections["A"]
        if net in sources:
            return True
        seen += 1
    return False


def evaluate(sim, cells, net, values, mask):
    values = dict(values)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = sim.leaf_key(current)
        if key is not None and key.startswith("const"):
            values[current] = mask if key == "const 1" else 0
            stack.pop()
            continue
        inst, pin = sim.driver[current]
        master, connections = sim.netlist.insts[inst]
        inputs = {p: n for p, n in connections.items() if cells[master].get(p, ("", None))[0] == "input"}
        pending = [n for n in inputs.values() if n not in values]
        if pending:
            stack.extend(pending)
            continue
        values[current] = sim.function(master, pin)({p: values[n] for p, n in inputs.items()}) & mask
        stack.pop()
    return values[net]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def write_plan(patch, patch_path, base, cells, nets, places, spares, new_path, out_dir, report, anchors):
    netlist = base.netlist
    free = {}
    for spare in spares:
        kind = "FLOP" if spare.get("clock") else gate_type(spare["master"])
        if kind in ("TIEHI", "TIELO"):
            continue
        free.setdefault(kind, []).append(spare)

    def net_place(net):
        if net in anchors:
            return anchors[net]
        driver = base.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    # each island's tie nets, for the constant inputs of stand-ins
    tie_nets = {}
    for spare in spares:
        for cell, value in (("TIEHI", 1), ("TIELO", 0)):
            if spare["master"].startswith(cell):
                pins = netlist.insts[spare["instance"]][1]
                net = pins.get("H" if value else "L")
                if not net:
                    sys.exit(f"tie {spare['instance']} drives no net")
                tie_nets[(spare["island"], value)] = net

    # new registers on the free spare flop of their clock nearest to the
    # registers that the patch names
    taken = {}
    flop_nets = {}
    register_places = [p for p in anchors.values()]
    centre = (sum(p[0] for p in register_places) / len(register_places),
              sum(p[1] for p in register_places) / len(register_places))
    for name, (synth_name, clock) in patch.flops.items():
        candidates = [s for s in free.get("FLOP", []) if s.get("clock") == clock and s["instance"] not in taken]
        if not candidates:
            sys.exit(f"no free spare flop on {clock} for {name}")
        spare = min(candidates, key=lambda s: (distance((float(s["x_um"]), float(s["y_um"])), centre), s["instance"]))
        taken[spare["instance"]] = ("flop", name, synth_name)
        net, flip = state_pin(base, spare["instance"])
        if not flip:
            sys.exit(f"spare flop {spare['instance']} has no QN")
        nets["~" + name] = net
        flop_nets[name] = spare["instance"]
        anchors[net] = (float(spare["x_um"]), float(spare["y_um"]))

    # gates in order, each on the nearest free spare of its type
    gate_spares = {}
    crowding = {}
    gate_nets = {}
    for name, (kind, inputs) in patch.gates.items():
        # a signal that several nets of the base carry (a buffered reset, say)
        # counts once, by its copy nearest to the gate's other connections, as
        # the connection itself takes that copy; the mean of every copy would
        # draw the gate toward the middle of the copies' spread
        points = []
        copies = []
        for signal in inputs:
            value = nets.get(signal, gate_nets.get(signal))
            if value is None and signal in patch.gates:
                sys.exit(f"gate {name} reads {signal} before it is defined")
            if value is None:
                sys.exit(f"gate {name}: {signal} is not defined")
            if isinstance(value, list):
                copies.append([place for place in map(net_place, value) if place])
                continue
            place = net_place(value)
            if place:
                points.append(place)
        for instance, signal in patch.joins:
            if signal == name:
                inst = find_instance(netlist, instance) if not instance in [f[0] for f in patch.flops.values()] else None
                if inst and inst in places:
                    points.append(places[inst])
        for places_of_copies in copies:
            if not places_of_copies:
                continue
            if points:
                middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                points.append(min(places_of_copies, key=lambda place: distance(place, middle)))
            else:
                points.append((sum(p[0] for p in places_of_copies) / len(places_of_copies),
                               sum(p[1] for p in places_of_copies) / len(places_of_copies)))
        if not points:
            sys.exit(f"gate {name} has no placed neighbour")
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        options = []
        for rank, (spare_kind, pins, ties) in enumerate(STAND_INS.get(kind, [(kind, GATE_PINS[kind], {})])):
            for spare in free.get(spare_kind, []):
                if spare["instance"] in taken:
                    continue
                cost = distance((float(spare["x_um"]), float(spare["y_um"])), point) + (STAND_IN_PENALTY_UM if rank else 0.0) \
                    + CROWDING_PENALTY_UM * crowding.get(spare["island"], 0)
                options.append((cost, spare["instance"], spare, pins, ties))
        if not options:
            sys.exit(f"no free spare {kind} for gate {name}")
        _, _, spare, pins, ties = min(options, key=lambda option: option[:2])
        taken[spare["instance"]] = ("gate", name, kind)
        crowding[spare["island"]] = crowding.get(spare["island"], 0) + 1
        gate_spares[name] = (spare, point, pins, ties)
        gate_nets[name] = f"eco_{name}"
        anchors[gate_nets[name]] = (float(spare["x_um"]), float(spare["y_um"]))

    # a name that several nets of the base carry takes the one nearest to its reader
    def choose(signal, point):
        value = nets.get(signal, gate_nets.get(signal))
        if isinstance(value, list):
            return min(value, key=lambda n: (distance(net_place(n) or (1e9, 1e9), point), n))
        return value

    # the edit
    edits = []
    changed_nets = set()
    losing = set()
    connections = {}
    for name, (kind, inputs) in patch.gates.items():
        spare, point, pins, ties = gate_spares[name]
        connection = {}
        for pin, signal in zip(pins, inputs):
            connection[pin] = choose(signal, (float(spare["x_um"]), float(spare["y_um"])))
        for pin, value in ties.items():
            connection[pin] = tie_nets[(spare["island"], value)]
        connection["Y"] = gate_nets[name]
        connections[spare["instance"]] = connection
    joins = {}
    for instance, signal in patch.joins:
        target = None
        for name, (synth_name, clock) in patch.flops.items():
            if synth_name == instance:
                target = flop_nets[name]
        if target is None:
            target = find_instance(netlist, instance)
        if target in joins:
            sys.exit(f"{instance} is joined twice")
        joins[target] = gate_nets.get(signal) or choose(signal, places.get(target, (0, 0)))

    # the patched netlist
    patched = cones.Netlist.__new__(cones.Netlist)
    patched.ports = dict(netlist.ports)
    patched.insts = dict(netlist.insts)
    for instance, connection in connections.items():
        master, old = netlist.insts[instance]
        new = {pin: net for pin, net in old.items() if pin not in connection}
        new.update(connection)
        patched.insts[instance] = (master, new)
        for pin, net in connection.items():
            if old.get(pin) != net:
                changed_nets.add(net)
                if old.get(pin):
                    changed_nets.add(old[pin])
                    losing.add(old[pin])
    for target, net in joins.items():
        master, old = patched.insts[target]
        new = dict(old)
        changed_nets.update([old.get("D"), net])
        losing.add(old.get("D"))
        new["D"] = net
        patched.insts[target] = (master, new)
    changed_nets.discard(None)

    # every endpoint against the synthesis, new registers under their synthesized names
    renames = {}
    for name, (synth_name, clock) in patch.flops.items():
        renames[flop_nets[name]] = synth_name
    new_netlist = cones.Netlist(new_path)
    renamed = cones.Netlist.__new__(cones.Netlist)
    renamed.ports = patched.ports
    renamed.insts = {}
    for inst, entry in patched.insts.items():
        if inst in renames:
            inst = find_instance(new_netlist, renames[inst])
        renamed.insts[inst] = entry
    patched_sim = cones.Simulation(renamed, cells)
    new_sim = cones.Simulation(new_netlist, cells)
    new_ends = new_sim.endpoints()
    patched_ends = patched_sim.endpoints()
    touched = {f"{renames.get(target, target)}/D" for target in joins}
    touched = {f"{find_instance(new_netlist, name.split('/')[0])}/D" if name.split('/')[0] not in renamed.insts else name
               for name in touched}
    failures = []
    exact = 0
    for endpoint in sorted(new_ends):
        if endpoint not in patched_ends:
            failures.append(f"{endpoint}: missing from the patched netlist")
            continue
        if new_sim.value(new_ends[endpoint]) != patched_sim.value(patched_ends[endpoint]):
            failures.append(f"{endpoint}: differs on random values")
            continue
        if endpoint in touched and cones.exactly_equal(new_sim, new_ends[endpoint], patched_sim, patched_ends[endpoint]):
            exact += 1
    extra = sorted(set(patched_ends) - set(new_ends))
    spare_ends = {f"{s['instance']}/{p}" for s in spares for p in ("D",)}
    extra = [e for e in extra if e not in spare_ends and not e.split("/")[0] in {s["instance"] for s in spares}]
    for endpoint in extra:
        failures.append(f"{endpoint}: not in the synthesis")

    # outputs
    with open(os.path.join(out_dir, "edit.tcl"), "w") as handle:
        handle.write(f"# generated by scripts/spare_patch.py from {patch_path}\n")
        for net in sorted({n for c in connections.values() for n in c.values()} | set(joins.values())):
            if net.startswith("eco_"):
                handle.write(f"eco_net {net}\n")
        for instance, connection in sorted(connections.items()):
            for pin, net in sorted(connection.items()):
                handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for target, net in sorted(joins.items()):
            handle.write(f"eco_connect {{{target}}} D {{{net}}}\n")
    with open(os.path.join(out_dir, "spares.tsv"), "w") as handle:
        handle.write("instance\tmaster\tisland\trole\tname\tx_um\ty_um\tdistance_um\n")
        for spare in spares:
            if spare["instance"] not in taken:
                continue
            role, name, _ = taken[spare["instance"]]
            point = gate_spares[name][1] if role == "gate" else None
            kind = gate_type(spare["master"])
            if role == "gate" and kind != patch.gates[name][0]:
                name = f"{name} ({patch.gates[name][0]} on a {kind})"
            far = distance((float(spare["x_um"]), float(spare["y_um"])), point) if point else 0.0
            handle.write(f"{spare['instance']}\t{spare['master']}\t{spare['island']}\t{role}\t{name}\t"
                         f"{spare['x_um']}\t{spare['y_um']}\t{far:.1f}\n")
    # a net that loses a pin, or is new, is routed afresh; one that only
    # gains a pin keeps its wiring and gets a branch
    with open(os.path.join(out_dir, "nets.txt"), "w") as handle:
        for net in sorted(changed_nets):
            fresh = net in losing or net not in base.driver
            handle.write(f"{net}\t{'rip' if fresh else 'extend'}\n")
    used = {}
    for spare in spares:
        if spare["instance"] in taken:
            kind = "FLOP" if spare.get("clock") else gate_type(spare["master"])
            used[kind] = used.get(kind, 0) + 1
    left = {kind: len(items) - used.get(kind, 0) for kind, items in free.items()}
    lines = report + [
        f"spares taken: {len(taken)} of {len(spares)}: " + ", ".join(f"{k} {v}" for k, v in sorted(used.items())),
        "spares left: " + ", ".join(f"{k} {v}" for k, v in sorted(left.items())),
        f"nets whose pins change: {len(changed_nets)}, {len(changed_nets - losing - set(gate_nets.values()))} of them only gain a pin",
        f"endpoints compared with the synthesis on random values: {len(new_ends)}",
        f"changed next states equal over every combination of their leaves: {exact} of {len(touched)}"
        " (the rest have more than 20 leaves)",
    ] + [f"FAIL {failure}" for failure in failures]
    open(os.path.join(out_dir, "check.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(f"the patched netlist differs from the synthesis at {len(failures)} endpoints")


if __name__ == "__main__":
    main()
