#!/usr/bin/env python3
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


def read_settings(path):
    script = f"""
        source {path}
        set names {{channel_width max_routing_layer pin_edges}}
        puts [join [lmap name $names {{format {{"%s": "%s"}} $name [string map {{\\n " "}} [set $name]]}}] ", "]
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
    return float(values["channel_width"]), values["max_routing_layer"], edges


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


def main():
    if len(sys.argv) < 4:
        print("usage: check_cluster_floorplan.py PLACED.def SETTINGS.tcl MACRO.lef...")
        return 2
    def_path, settings_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    channel_width, max_layer, pin_edges = read_settings(settings_path)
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

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"cluster floorplan: 8 tiles, 16 SRAMs, {len(pins)} pins, die {width:.3f} x {height:.3f} um: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
