#!/usr/bin/env python3
"""Functional ECO plan: which endpoints of a routed netlist change under a new
synthesis, and the cells that bring the new fan-in cones into the database.

usage: eco_cones.py ROUTED.v NEW_SYNTH.v PLAN.tcl SUMMARY.json LIB...

Endpoints (register data and clock pins, clock gate enables, macro inputs and
output ports) are compared by random simulation of their fan-in cones, with
register outputs, ports, macro outputs and clock gate outputs as leaves named
alike in both netlists. A net of the new cone whose values equal a net of the
routed netlist is taken from the routed netlist, so that only new logic is
added. The equivalence checks of sign-off prove the result; the simulation
only chooses what to copy.
"""

import gzip
import hashlib
import json
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# a net reused from the routed netlist must toggle in at least this share of
# the random vectors, so that rare functions (wide compares) are never matched
# by chance
REUSE_MIN_SHARE = 0.02

FLOP = re.compile(r"^(DFFHQN|DFFASRHQN|SDFH|DFFHQ|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACROS = ("lea_tile", "fakeram_256x128", "fakeram7_256x32")
SCAN_PINS = ("SE", "SI")


# liberty functions
def parse_libs(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body_start = match.end()
            depth = 1
            position = body_start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[body_start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.match(r"(?:(?!\bpin\s*\().)*?\bfunction\s*:\s*\"([^\"]+)\"", rest, re.S)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = pins
    return cells


def tokens_of(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)


def compile_function(expression):
    """A liberty function as a function of a dict of pin values."""
    tokens = tokens_of(expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            node = ("const", 0)
        elif token == "1":
            node = ("const", MASK)
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {expression!r}")

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return ~evaluate(node[1], values) & MASK
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# netlists
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.insts = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                rest = statement[len(head):].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = width.group(3) if width else rest
                for name in [n.strip() for n in names.split(",")]:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{unescape(name)}[{bit}]"] = head
                    else:
                        self.ports[unescape(name)] = head
                continue
            if head in ("wire", "assign", "supply0", "supply1"):
                if head == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"([\w]+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
            self.insts[unescape(match.group(2))] = (match.group(1), parse_connections(match.group(3), path))


def parse_connections(text, path):
    """Pin to net, with buses split into bits, most significant first."""
    connections = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return connections
        pin = re.match(r"\.(\w+)\s*\(", text[start:])
        if not pin:
            raise SystemExit(f"{path}: unparsed connection near {text[start:start + 60]}")
        depth = 1
        cursor = start + pin.end()
        while depth:
            if text[cursor] == "\\":
                cursor = text.index(" ", cursor)
            elif text[cursor] == "(":
                depth += 1
            elif text[cursor] == ")":
                depth -= 1
            cursor += 1
        content = text[start + pin.end():cursor - 1].strip()
        position = cursor
        if not content:
            continue
        if content.startswith("{"):
            items = [unescape(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", content[1:content.rindex("}")])]
            for index, item in enumerate(items):
                connections[f"{pin.group(1)}[{len(items) - 1 - index}]"] = item
        else:
            connections[pin.group(1)] = unescape(content)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


class Simulation:
    """Random values of every net of a netlist, with named leaves."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (master, connections) in netlist.insts.items():
            pins = cells.get(master, {})
            for pin, net in connections.items():
                direction = pins.get(pin, ("", None))[0]
                if master in MACROS:
                    direction = "output" if self.macro_output(master, pin) else "input"
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads.setdefault(port, []).append(("<port>", port))
        self.values = {}

    macro_outputs = {}

    def macro_output(self, master, pin):
        return pin.split("[")[0] in self.macro_outputs.get(master, ())

    def leaf_key(self, net):
        """The leaf's name, or None for a net driven by logic."""
        if re.match(r"^\d+'[bh][01]$", net):
            return f"const {net[-1]}"
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        inst, pin = self.driver[net]
        if inst == "<port>":
            return f"port {pin}"
        master = self.netlist.insts[inst][0]
        if FLOP.match(master):
            return f"reg {inst} {pin}"
        if CLOCK_GATE.match(master):
            return f"gate {inst}"
        if master in MACROS:
            return f"macro {inst} {pin}"
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = (MASK if key == "const 1" else 0) if key.startswith("const") else leaf_value(key)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master, connections = self.netlist.insts[inst]
            pending = [n for p, n in connections.items()
                       if self.cells[master].get(p, ("", None))[0] == "input" and n not in self.values]
            if pending:
                if len(stack) > 100000:
                    raise SystemExit(f"combinational loop through {inst}")
                stack.extend(pending)
                continue
            function = self.function(master, pin)
            inputs = {p: self.values[n] for p, n in connections.items()
                      if self.cells[master].get(p, ("", None))[0] == "input"}
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = self.cells[master][pin][1]
            if expression is None:
                raise SystemExit(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(expression)
        return self.functions[key]

    def endpoints(self):
        """Pins whose cones are compared: name -> net."""
        found = {}
        for inst, (master, connections) in self.netlist.insts.items():
            if FLOP.match(master) or CLOCK_GATE.match(master) or master in MACROS:
                for pin, net in connections.items():
                    if pin in SCAN_PINS or pin.startswith("scan_"):
                        continue
                    if master in MACROS and self.macro_output(master, pin):
                        continue
                    if not (master in MACROS) and self.cells[master].get(pin, ("", None))[0] != "input":
                        continue
                    found[f"{inst}/{pin}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[f"<port>/{port}"] = port
        return found


# random values tell functions apart only where they differ often, so a net
# is reused only when both cones have the same leaves, few enough to be
# simulated over every combination
EXACT_MAX_LEAVES = 20


def cone_leaves(sim, net):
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
        if len(leaves) > EXACT_MAX_LEAVES:
            return None
        inst, _ = sim.driver[current]
        master, connections = sim.netlist.insts[inst]
        stack.extend(n for p, n in connections.items() if sim.cells[master].get(p, ("", None))[0] == "input")
    return leaves if len(leaves) <= EXACT_MAX_LEAVES else None


def exhaustive_value(sim, net, patterns, mask):
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = sim.leaf_key(current)
        if key is not None:
            values[current] = (mask if key == "const 1" else 0) if key.startswith("const") else patterns[key]
            stack.pop()
            continue
        inst, pin = sim.driver[current]
        master, connections = sim.netlist.insts[inst]
        inputs = {p: n for p, n in connections.items() if sim.cells[master].get(p, ("", None))[0] == "input"}
        pending = [n for n in inputs.values() if n not in values]
        if pending:
            stack.extend(pending)
            continue
        result = sim.function(master, pin)({p: values[n] for p, n in inputs.items()})
        values[current] = result & mask
        stack.pop()
    return values[net]


def exactly_equal(first, first_net, second, second_net):
    leaves = cone_leaves(first, first_net)
    if leaves is None or leaves != cone_leaves(second, second_net):
        return False
    count = 1 << len(leaves)
    mask = (1 << count) - 1
    patterns = {}
    for index, key in enumerate(sorted(leaves)):
        word = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < count:
            word |= word << length
            length *= 2
        patterns[key] = word & mask
    global MASK
    saved = MASK
    MASK = mask
    try:
        return exhaustive_value(first, first_net, patterns, mask) == exhaustive_value(second, second_net, patterns, mask)
    finally:
        MASK = saved


def main():
    sys.setrecursionlimit(100000)
    routed_path, new_path, plan_path, summary_path = sys.argv[1:5]
    libs = sys.argv[5:]
    cells = parse_libs([p for p in libs if not any(m in p for m in MACROS)])
    # macro outputs from their liberty views
    for path in libs:
        for macro in MACROS:
            if path.endswith(f"{macro}.lib") or path.endswith(f"{macro}_slow.lib"):
                text = open(path).read()
                outputs = set()
                for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w]+)", text):
                    rest = text[match.end():match.end() + 400]
                    if re.search(r"direction\s*:\s*output", rest):
                        outputs.add(match.group(1))
                Simulation.macro_outputs[macro] = outputs
    missing = [m for m in MACROS if m not in Simulation.macro_outputs]
    if missing:
        raise SystemExit(f"no liberty view given for {missing}")

    routed = Simulation(Netlist(routed_path), cells)
    new = Simulation(Netlist(new_path), cells)

    routed_ends = routed.endpoints()
    new_ends = new.endpoints()
    changed = sorted(e for e in new_ends if e in routed_ends
                     and new.value(new_ends[e]) != routed.value(routed_ends[e]))
    added = sorted(e for e in new_ends if e not in routed_ends)
    dropped = sorted(e for e in routed_ends if e not in new_ends)
    new_flops = sorted({e.split("/")[0] for e in added})
    old_flops = sorted({e.split("/")[0] for e in dropped})
    if old_flops:
        raise SystemExit(f"registers or macros removed by the new netlist are not handled: {old_flops}")
    for endpoint in changed + added:
        if endpoint.startswith("<port>"):
            raise SystemExit(f"a changed output port is not handled: {endpoint}")

    # routed nets by value, for reuse
    by_value = {}
    for net in list(routed.driver):
        if net in routed.netlist.ports and routed.netlist.ports[net] != "input":
            continue
        value = routed.value(net)
        share = bin(value).count("1") / WIDTH
        if REUSE_MIN_SHARE <= share <= 1 - REUSE_MIN_SHARE or routed.leaf_key(net) is not None:
            by_value.setdefault(value, net)

    # new cones
    commands = []
    created_nets = {}
    created_cells = []
    reused = set()
    counter = [0]
    const_nets = {}
    created_insts = {}

    def routed_net_for(net):
        """The routed netlist's net for a net of the new one, building its cone if needed."""
        if net in created_nets:
            return created_nets[net]
        key = new.leaf_key(net)
        value = new.value(net)
        if key is not None and key.startswith("reg ") and key.split()[1] in new_flops:
            name = f"eco_net_{counter[0]}"
            counter[0] += 1
            commands.append(f"net {name}")
            created_nets[net] = name
            return name
        if key is not None and key.startswith("const"):
            if key not in const_nets:
                tie = f"eco_cell_{len(created_cells)}"
                created_cells.append(tie)
                name = f"eco_net_{counter[0]}"
                counter[0] += 1
                commands.append(f"net {name}")
                commands.append(f"cell {tie} {'TIEHIx1_ASAP7_75t_R' if key == 'const 1' else 'TIELOx1_ASAP7_75t_R'}")
                commands.append(f"connect {tie} {'H' if key == 'const 1' else 'L'} {name}")
                const_nets[key] = name
            created_nets[net] = const_nets[key]
            return const_nets[key]
        if key is not None:
            match = by_value.get(value)
            if match is None:
                raise SystemExit(f"leaf {key} of the new netlist has no net in the routed one")
            created_nets[net] = match
            reused.add(match)
            return match
        if value in by_value and exactly_equal(new, net, routed, by_value[value]):
            created_nets[net] = by_value[value]
            reused.add(by_value[value])
            return by_value[value]
        inst, pin = new.driver[net]
        master, connections = new.netlist.insts[inst]
        name = f"eco_net_{counter[0]}"
        counter[0] += 1
        commands.append(f"net {name}")
        created_nets[net] = name
        if inst in created_insts:
            commands.append(f"connect {created_insts[inst]} {pin} {name}")
            return name
        cell = f"eco_cell_{len(created_cells)}"
        created_cells.append(cell)
        created_insts[inst] = cell
        inputs = []
        for other_pin, other_net in connections.items():
            direction = new.cells[master].get(other_pin, ("", None))[0]
            if direction == "input":
                inputs.append((other_pin, routed_net_for(other_net)))
        commands.append(f"cell {cell} {master}")
        commands.append(f"connect {cell} {pin} {name}")
        for other_pin, other in inputs:
            commands.append(f"connect {cell} {other_pin} {other}")
        return name

    # new registers first, so that cones reaching their outputs find them
    register_lines = []
    for flop in new_flops:
        master, connections = new.netlist.insts[flop]
        out_net = next(n for p, n in connections.items() if new.cells[master].get(p, ("", None))[0] == "output")
        routed_net_for(out_net)
    for flop in new_flops:
        master, connections = new.netlist.insts[flop]
        clock_value = new.value(connections["CLK"])
        neighbours = [inst for inst, (m, c) in routed.netlist.insts.items()
                      if m.startswith("SDFH") and routed.value(c["CLK"]) == clock_value]
        if not neighbours:
            raise SystemExit(f"no scan flop of the routed netlist shares the clock of {flop}")
        neighbour = max(sorted(neighbours), key=lambda other: common_prefix(flop, other))
        out_net = next(n for p, n in connections.items() if new.cells[master].get(p, ("", None))[0] == "output")
        twin = re.sub(r"^DFFHQN", "SDFH", master)
        register_lines.append(f"register {{{flop}}} {twin} {{{neighbour}}} {created_nets[out_net]}")
    for flop in new_flops:
        master, connections = new.netlist.insts[flop]
        data = routed_net_for(connections["D"])
        register_lines.append(f"connect {{{flop}}} D {data}")

    # changed endpoints
    reconnects = []
    for endpoint in changed:
        inst, pin = endpoint.rsplit("/", 1)
        target = routed_net_for(new_ends[endpoint])
        reconnects.append(f"reconnect {{{inst}}} {pin} {target}")

    # cells of the routed netlist that no longer reach an endpoint
    loads = {net: list(pins) for net, pins in routed.loads.items()}
    for endpoint in changed:
        inst, pin = endpoint.rsplit("/", 1)
        net = routed_ends[endpoint]
        loads[net] = [l for l in loads.get(net, []) if l != (inst, pin)]
    keep = set(reused)
    dead = set()
    frontier = [routed_ends[e] for e in changed]
    while frontier:
        net = frontier.pop()
        if net in keep or loads.get(net) or net not in routed.driver:
            continue
        inst, pin = routed.driver[net]
        if inst == "<port>" or inst in dead:
            continue
        master, connections = routed.netlist.insts[inst]
        if FLOP.match(master) or CLOCK_GATE.match(master) or master in MACROS:
            continue
        outputs = [n for p, n in connections.items() if routed.cells[master].get(p, ("", None))[0] == "output"]
        if any(loads.get(n) or n in keep for n in outputs):
            continue
        dead.add(inst)
        for p, n in connections.items():
            if routed.cells[master].get(p, ("", None))[0] == "input":
                loads[n] = [l for l in loads.get(n, []) if l[0] != inst]
                frontier.append(n)

    with open(plan_path, "w") as plan:
        plan.write("# generated by scripts/eco_cones.py from the routed and the new netlist\n")
        plan.write("set eco_plan {\n")
        for line in commands + register_lines + reconnects:
            plan.write(f"    {{{line}}}\n")
        for inst in sorted(dead):
            plan.write(f"    {{remove {{{inst}}}}}\n")
        plan.write("}\n")

    # routed nets whose pins the plan changes: those reused by the new
    # cones, those that the changed endpoints leave, the pins of removed
    # cells, and each new register's clock, scan enable and chain nets
    touched = set(reused)
    touched.update(routed_ends[e] for e in changed)
    for inst in dead:
        touched.update(routed.netlist.insts[inst][1].values())
    touched = {net for net in touched if net in routed.driver or net in routed.loads}
    summary = {
        "endpoints_compared": len(new_ends),
        "endpoints_changed": changed,
        "registers_added": new_flops,
        "cells_added_logic": len(created_cells),
        "registers_added_count": len(new_flops),
        "nets_created": sum(1 for c in commands if c.startswith("net ")),
        "routed_nets_reused": len(reused),
        "cells_removed": sorted(dead),
        "cells_removed_count": len(dead),
        "routed_nets_touched": len(touched) + 3 * len(new_flops),
    }
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco plan: {len(changed)} endpoints changed, {len(new_flops)} registers added, "
          f"{len(created_cells)} logic cells added, {len(reused)} routed nets reused, {len(dead)} cells removed")


if __name__ == "__main__":
    main()
