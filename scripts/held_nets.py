#!/usr/bin/env python3
"""usage: held_nets.py BASE.def ECO.def NETS.txt

Every net of BASE.def that NETS.txt does not list must stand in ECO.def with
the same NETS entry, byte for byte: its pins and its wiring. ECO.def may add
only the listed nets.
"""
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path} has no NETS section")
    found = {}
    for entry in re.findall(r"^\s*- .*?;[ \t]*$", match.group(2), re.S | re.M):
        found[entry.split()[1]] = entry
    if len(found) != int(match.group(1)):
        sys.exit(f"{path}: NETS says {match.group(1)} nets, and {len(found)} were read")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, eco_path, nets_path = sys.argv[1:]
    base = nets(base_path)
    eco = nets(eco_path)
    listed = set()
    for line in open(nets_path):
        if line.strip():
            name = line.split()[0]
            listed.add(name)
            listed.add(re.sub(r"([\[\]])", r"\\\1", name))
    if not listed:
        sys.exit(f"{nets_path} lists no net")

    changed = sorted(name for name in base if name not in listed and eco.get(name) != base[name])
    added = sorted(name for name in eco if name not in base and name not in listed)
    held = sum(1 for name in base if name not in listed)
    for name in changed[:20]:
        print(f"FAIL {name}: {'missing from' if name not in eco else 'differs in'} {eco_path}")
    for name in added[:20]:
        print(f"FAIL {name}: added, and not a touched net")
    if changed or added:
        sys.exit(f"{len(changed)} held nets differ from {base_path} and {len(added)} nets are added")
    print(f"held nets equal to the base: {held} of {len(base)}, touched nets: {len(listed & set(eco))}")


if __name__ == "__main__":
    main()
