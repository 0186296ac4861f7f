#!/usr/bin/env python3
"""usage: splice_routes.py EDITED.def ROUTED.def NETS.txt OUT.def

NETS.txt lists a net and "rip" or "extend" on each line.

Takes the routing of the nets in NETS.txt from ROUTED.def, the scratch
session in which every other net was held as special wiring, into
EDITED.def, whose other nets keep their wiring as it was. Fails unless each
listed net is routed there and unrouted in EDITED.def, and unless both files
define the same vias.
"""
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match


def entries(body):
    found = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, routed_path, nets_path, out_path = sys.argv[1:]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    listed = [line.split() for line in open(nets_path) if line.strip()]
    names = [words[0] for words in listed]
    if not names:
        sys.exit(f"{nets_path} lists no net")

    if section(edited, "VIAS").group(2) != section(routed, "VIAS").group(2):
        sys.exit("the routed DEF defines other vias than the edited one")

    edited_nets = section(edited, "NETS")
    routed_nets = section(routed, "NETS")
    old, order = entries(edited_nets.group(2))
    new, _ = entries(routed_nets.group(2))
    for name in names:
        key = name if name in old else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in old:
            sys.exit(f"{name} is not a net of {edited_path}")
        if key not in new:
            sys.exit(f"{name} is not a regular net of {routed_path}")
        if "+ ROUTED" in old[key]:
            sys.exit(f"{name} is still routed in {edited_path}")
        if "+ ROUTED" not in new[key] and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", new[key].split("+")[0])) > 1:
            sys.exit(f"{name} is not routed in {routed_path}")
        old[key] = new[key]
    body = "".join(old[name] + "\n" for name in order)
    text = edited[:edited_nets.start(2)] + body + edited[edited_nets.end(2):]
    open(out_path, "w").write(text)
    print(f"spliced the routing of {len(names)} nets into {out_path}")


if __name__ == "__main__":
    main()
