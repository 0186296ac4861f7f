#!/usr/bin/env python3
import collections
import fnmatch
import json
import re
import subprocess
import sys

TILE = "lea_tile"
STORE = "fakeram7_256x32"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PINS_WEST = {"N", "FS"}
PINS_EAST = {"S", "FN"}
SPARE_SETTINGS = ["spare_mix", "spare_extras", "spare_min_cells", "spare_reach", "spare_units",
                  "spare_unit_islands", "spare_unit_reach", "spare_island_radius"]
CLOCKS = {"core_clk": range(16), "fabric_clk": [16]}
CLOCK_CELLS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def read_settings(path):
    names = " ".join(["channel_width", "max_routing_layer", "pin_edges"] + SPARE_SETTINGS)
    script = f"""
        source {path}
        set names {{{names}}}
        puts [join [lmap name $names {{
            if {{![info exists $name]}} continue
            format {{"%s": "%s"}} $name [string map {{\\n " "}} [set $name]]
        }}] ", "]
    """
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = json.loads("{" + text.strip() + "}")
    words = values["pin_edges"].split()
    edges = {}
    edge = None
    for word in words:
        word = word.strip("{}")
        if word in ("north", "south", "east", "west"):
            edge = word
            edges[edge] = []
        elif word:
            edges[edge].append(word)
    return float(values["channel_width"]), values["max_routing_layer"], edges, values


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_components(text):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", sections(text)["COMPONENTS"], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            found[name] = (master, int(place.group(1)), int(place.group(2)))
    return found


def read_nets(text):
    nets, pins, by_inst = {}, {}, collections.defaultdict(dict)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", sections(text)["NETS"], re.M | re.S):
        net, body = match.groups()
        members = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])
        nets[net] = members
        for inst, pin in members:
            pins[(inst, pin)] = net
            by_inst[inst][pin] = net
    return nets, pins, by_inst


def base_cell(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def clock_registers(components, nets, pins, port):
    """registers reached from a clock port through buffers, inverters and clock gates"""
    found = []
    front = [net for net, members in nets.items() if ("PIN", port) in members]
    seen = set(front)
    while front:
        following = []
        for net in front:
            for inst, pin in nets[net]:
                if inst == "PIN" or inst not in components:
                    continue
                cell = base_cell(components[inst][0])
                kind = next((k for k in CLOCK_CELLS if cell.startswith(k)), None)
                if kind and pin == CLOCK_CELLS[kind][0]:
                    out = pins.get((inst, CLOCK_CELLS[kind][1]))
                    if out and out not in seen:
                        seen.add(out)
                        following.append(out)
                elif not kind and pin == "CLK":
                    found.append(inst)
        front = following
    return found


def parse_tcl_groups(text):
    return [group.split() for group in re.findall(r"\{([^{}]*)\}", text)]


def check_spares(text, scan_path, chains_path, settings, spine, macro_boxes, scale, failures):
    """spare islands: count, mix, ties, places, reach per clock, control units and scan chains"""
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        failures.append(f"the settings give no {', '.join(missing)}")
        return None
    mix = collections.Counter()
    words = settings["spare_mix"].split()
    for cell, count in zip(words[1::3], words[2::3]):
        mix[cell] += int(count)
    extras = [group[1] for group in parse_tcl_groups(settings["spare_extras"])]
    reach = float(settings["spare_reach"])
    unit_reach = float(settings["spare_unit_reach"])
    island_radius = float(settings["spare_island_radius"])

    components = read_components(text)
    nets, pins, by_inst = read_nets(text)
    islands = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_island(\d+)_([a-z0-9]+)_(\d+)$", name)
        if match:
            islands[int(match.group(1))].append((name, match.group(2), base_cell(master), x / scale, y / scale))
    count = sum(len(members) for members in islands.values())
    if count < int(settings["spare_min_cells"]):
        failures.append(f"{count} spare cells in {len(islands)} islands, fewer than {settings['spare_min_cells']}")

    # mix, ties and places
    centres = {}
    flops = {clock: [] for clock in CLOCKS}
    clock_of = {}
    for island, members in sorted(islands.items()):
        cells = collections.Counter(cell for _, _, cell, _, _ in members)
        extra = cells - mix
        if cells - extra != mix or sum(extra.values()) != 1 or next(iter(extra)) not in extras:
            wanted = " ".join(f"{n} {c}" for c, n in sorted(mix.items()))
            failures.append(f"island {island} holds {' '.join(f'{n} {c}' for c, n in sorted(cells.items()))},"
                            f" not {wanted} and one of {' '.join(extras)}")
        centre = (sum(m[3] for m in members) / len(members), sum(m[4] for m in members) / len(members))
        centres[island] = centre
        ties = {pins.get((name, pin)): name for name, kind, _, _, _ in members
                for pin in ("L", "H") if kind in ("tielo", "tiehi") and pins.get((name, pin))}
        for name, kind, cell, x, y in members:
            gap = abs(x - centre[0]) + abs(y - centre[1])
            if gap > island_radius:
                failures.append(f"spare {name} is {gap:.1f} um from the centre of island {island}, over {island_radius}")
            if not spine[0] <= y <= spine[1]:
                failures.append(f"spare {name} at ({x:.1f}, {y:.1f}) is outside the spine")
            if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in macro_boxes):
                failures.append(f"spare {name} at ({x:.1f}, {y:.1f}) is over a macro")
            if kind in ("tielo", "tiehi"):
                continue
            connected = by_inst.get(name, {})
            if kind == "dff":
                clock = next((c for c in CLOCKS if ("PIN", c) in nets.get(connected.get("CLK"), [])), None)
                if clock is None:
                    failures.append(f"spare flop {name} is not on the root net of core_clk or fabric_clk")
                else:
                    flops[clock].append((x, y))
                    clock_of[name] = clock
                if connected.get("D") not in ties:
                    failures.append(f"spare flop {name} has D on {connected.get('D')}, not a tie of island {island}")
                continue
            if "Y" in connected:
                failures.append(f"spare {name} drives {connected['Y']}")
            untied = sorted(pin for pin, net in connected.items() if pin != "Y" and net not in ties)
            if untied or len(connected) == 0:
                failures.append(f"spare {name} has inputs {' '.join(untied) or '(none)'} not on a tie of island {island}")

    # reach of each clock's registers
    spine_registers = {}
    for clock in CLOCKS:
        registers = [r for r in clock_registers(components, nets, pins, clock) if not r.startswith("spare_")]
        spine_registers[clock] = registers
        if not registers:
            failures.append(f"no register is clocked by {clock}")
            continue
        if not flops[clock]:
            failures.append(f"no spare flop is clocked by {clock}")
            continue
        far = []
        for register in registers:
            _, x, y = components[register]
            x, y = x / scale, y / scale
            nearest = min(abs(x - fx) + abs(y - fy) for fx, fy in flops[clock])
            if nearest > reach:
                far.append((nearest, register))
        if far:
            worst, name = max(far)
            failures.append(f"{len(far)} {clock} registers lie over {reach} um from a {clock} spare flop,"
                            f" the farthest {name.replace(chr(92), '')} at {worst:.1f} um")

    # control units
    for unit in settings["spare_units"].split():
        places = [components[r][1:] for clock in CLOCKS for r in spine_registers[clock] if r.startswith(unit + ".")]
        if not places:
            failures.append(f"unit {unit} has no registers")
            continue
        centroid = (sum(x for x, _ in places) / len(places) / scale, sum(y for _, y in places) / len(places) / scale)
        near = [island for island, (x, y) in centres.items()
                if abs(x - centroid[0]) + abs(y - centroid[1]) <= unit_reach]
        if len(near) < int(settings["spare_unit_islands"]):
            failures.append(f"unit {unit}: {len(near)} islands within {unit_reach} um of its registers' centroid"
                            f" ({centroid[0]:.1f}, {centroid[1]:.1f}), not {settings['spare_unit_islands']}")

    # scan chains
    try:
        scan_text = open(scan_path).read()
        chain_rows = [line.rstrip("\n").split("\t") for line in open(chains_path)][1:]
    except OSError as error:
        failures.append(f"cannot read the scan stage's results: {error}")
        return islands
    scan_components = read_components(scan_text)
    _, scan_pins, _ = read_nets(scan_text)
    tie_nets = {scan_pins.get((inst, pin)) for inst, (master, _, _) in scan_components.items()
                if base_cell(master) in ("TIELOx1", "TIEHIx1") for pin in ("L", "H")} - {None}
    chain_of = {row[2]: int(row[0]) for row in chain_rows if len(row) >= 3}
    for name, clock in sorted(clock_of.items()):
        if name not in scan_components:
            failures.append(f"spare flop {name} is missing from the scan DEF")
            continue
        if not base_cell(scan_components[name][0]).startswith("SDFH"):
            failures.append(f"spare flop {name} is {scan_components[name][0]} after the scan swap")
        if chain_of.get(name) not in CLOCKS[clock]:
            failures.append(f"spare flop {name} ({clock}) is in chain {chain_of.get(name)}, not a {clock} chain")
        net = scan_pins.get((name, "D"))
        if net not in tie_nets:
            failures.append(f"spare flop {name} has D on {net} in the scan DEF, not on a tie")
    return islands


def main():
    arguments = sys.argv[1:]
    spares = None
    if "--spares" in arguments:
        at = arguments.index("--spares")
        spares = arguments[at + 1:at + 3]
        del arguments[at:at + 3]
        if len(spares) != 2:
            print("FAIL: --spares takes the scan DEF and the scan chain listing")
            return 1
    if len(arguments) < 3:
        print("usage: check_cluster_floorplan.py PLACED.def SETTINGS.tcl MACRO.lef... [--spares SCAN.def CHAINS.tsv]")
        return 2
    def_path, settings_path, lefs = arguments[0], arguments[1], arguments[2:]
    channel_width, max_layer, pin_edges, settings = read_settings(settings_path)
    sizes = read_sizes(lefs)

    # the program SRAM is the one other fakeram among the LEFs given
    programs_given = sorted(name for name in sizes if name.startswith("fakeram") and name != STORE)
    if len(programs_given) != 1:
        print(f"FAIL: the LEFs give {len(programs_given)} program SRAM cells, not 1: {' '.join(programs_given)}")
        return 1
    program_cell = programs_given[0]
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = die[2], die[3]
    parts = sections(text)
    failures = []

    # macros
    macros = []
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and match.group(2) in (TILE, program_cell, STORE):
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            macros.append((name, master, int(x) / scale, int(y) / scale, orient))

    tiles = [m for m in macros if m[1] == TILE]
    if len(tiles) != 8:
        failures.append(f"{len(tiles)} tiles, not 8")
    tile_width, tile_height = sizes[TILE]
    middle = height / 2
    rows = {0: [], 1: []}
    for name, _, x, y, orient in tiles:
        row = 0 if y + tile_height / 2 > middle else 1
        want = "N" if row == 0 else "FS"
        if orient != want:
            failures.append(f"tile {name} is {orient}, not {want}")
        rows[row].append((x, name))
    spine = (max(y + tile_height for _, _, x, y, _ in tiles if y < middle),
             min(y for _, _, x, y, _ in tiles if y > middle))
    columns = sorted(x for x, _ in rows[0])
    for row, members in rows.items():
        members.sort()
        if len(members) != 4:
            failures.append(f"row {row} has {len(members)} tiles, not 4")
        for (west, west_name), (east, east_name) in zip(members, members[1:]):
            channel = east - west - tile_width
            if channel > channel_width + 1e-6:
                failures.append(f"channel between {west_name} and {east_name} is {channel:.3f} um, over {channel_width}")
        if [x for x, _ in members] != columns:
            failures.append(f"row {row} is not aligned with row 0")

    # srams
    srams = [m for m in macros if m[1] in (program_cell, STORE)]
    if len(srams) != 16:
        failures.append(f"{len(srams)} SRAMs, not 16")
    for name, master, x, y, orient in srams:
        if orient not in PINS_WEST | PINS_EAST:
            failures.append(f"SRAM {name} is {orient}, not N, FN, S or FS")
        if not spine[0] <= y and y + sizes[master][1] <= spine[1]:
            failures.append(f"SRAM {name} is not inside the spine")
    for column, left in enumerate(columns):
        right = columns[column + 1] if column + 1 < len(columns) else width
        inside = [m for m in srams if left - 1e-6 <= m[2] < right - 1e-6]
        stores = [m for m in inside if m[1] == STORE]
        programs = sorted((m for m in inside if m[1] == program_cell), key=lambda m: m[2])
        if len(stores) != 2 or len(programs) != 2:
            failures.append(f"column {column} has {len(stores)} value store and {len(programs)} program SRAMs")
            continue
        for name, _, x, y, orient in stores:
            if orient not in PINS_WEST:
                failures.append(f"value store {name} is {orient}, its pins do not face west")
            if x > programs[0][2]:
                failures.append(f"value store {name} is not west of the program SRAMs")
        if abs(stores[0][2] - stores[1][2]) > 1e-6:
            failures.append(f"value stores of column {column} are not stacked")
        west, east = programs
        if west[4] not in PINS_EAST or east[4] not in PINS_WEST:
            failures.append(f"program SRAMs {west[0]} ({west[4]}) and {east[0]} ({east[4]}) do not face each other")
        if west[2] + sizes[program_cell][0] >= east[2]:
            failures.append(f"program SRAMs of column {column} leave no gap")

    # pins
    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = (layers, [(int(x) / scale, int(y) / scale) for x, y in places])
    for name, (layers, places) in pins.items():
        if name in ("VDD", "VSS"):
            if set(layers) != {"M9"}:
                failures.append(f"supply pin {name} is on {sorted(set(layers))}, not M9 alone")
            continue
        edge = [e for e, patterns in pin_edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(edge) != 1:
            failures.append(f"pin {name} has no edge in the settings")
            continue
        for x, y in places:
            found = ("west" if x <= 0.1 else "east" if x >= width - 0.1 else
                     "south" if y <= 0.1 else "north" if y >= height - 0.1 else "inside")
            if found != edge[0]:
                failures.append(f"pin {name} is on the {found} edge, not the {edge[0]}")
            if edge[0] in ("west", "east") and not spine[0] <= y <= spine[1]:
                failures.append(f"pin {name} is not at spine height")
        if any(LAYERS.index(layer) > LAYERS.index("M7") for layer in layers):
            failures.append(f"signal pin {name} is on {layers}")
    for clock in ("core_clk", "fabric_clk"):
        if clock in pins and abs(pins[clock][1][0][0] - width / 2) > 5.0:
            failures.append(f"clock pin {clock} is {pins[clock][1][0][0] - width / 2:+.1f} um from the middle")

    # layers
    if LAYERS.index(max_layer) > LAYERS.index("M7"):
        failures.append(f"signal routing reaches {max_layer}, above M7")
    for entry in parts["NETS"].split(";"):
        if re.search(r"\b(M8|M9)\b", entry):
            failures.append("a signal net is routed on M8 or M9")
            break
    for entry in re.split(r"\n\s*- ", parts["SPECIALNETS"]):
        net = entry.split()[0] if entry.split() else ""
        if net and net not in ("VDD", "VSS") and re.search(r"\b(M8|M9)\b", entry):
            failures.append(f"special net {net} uses M8 or M9")

    # spare islands
    islands = None
    if spares:
        boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for _, master, x, y, _ in macros]
        islands = check_spares(text, spares[0], spares[1], settings, spine, boxes, scale, failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    found = f"8 tiles, 16 SRAMs, {len(pins)} pins"
    if islands is not None:
        found += f", {sum(len(m) for m in islands.values())} spares in {len(islands)} islands"
    print(f"cluster floorplan: {found}, die {width:.3f} x {height:.3f} um: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
