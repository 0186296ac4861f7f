#!/usr/bin/env python3
# usage: handoff_report.py LEVEL READ_DIR SIGNOFF_REPORT [--tolerance PS]
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PORT_CHECKS = ("input_setup", "input_hold", "output_setup", "output_hold")


def read_results(path):
    results, clocks = {}, {}
    for line in path.read_text().splitlines():
        name, value, *clock = line.split("\t")
        results[name] = None if value == "none" else float(value)
        clocks[name] = clock[0] if clock else ""
    return results, clocks


def signed_off(report, corner):
    figures = report["figures"]
    found = {
        "setup": figures.get(f"setup_slack_func_{corner}_ns"),
        "hold": figures.get(f"hold_slack_func_{corner}_ns"),
    }
    for item in report["checks"].get("slack", {}).get("items", []):
        check, _, where = item["name"].partition("/")
        number = re.match(r"(-?[0-9.]+) ns", item.get("text", ""))
        if where == f"func/{corner}" and check in ("output_setup", "output_hold") and number:
            found[check] = float(number.group(1))
    for name, value in figures.items():
        clock = re.fullmatch(rf"clock_arrival_(\w+)_func_{corner}_ns", name)
        if clock:
            found[f"arrival_{clock.group(1)}"] = value
    return found


def ps(value):
    return "-" if value is None else f"{1000 * value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("read_dir", type=Path)
    parser.add_argument("signoff_report", type=Path)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    failures = []
    netlist, liberty, clocks = {}, {}, {}
    for corner in CORNERS:
        for kind, store in (("netlist", netlist), ("liberty", liberty)):
            path = args.read_dir / f"{kind}_{corner}.tsv"
            if path.is_file():
                store[corner], clocks[kind, corner] = read_results(path)
            else:
                failures.append(f"no {kind} result at {corner} ({path})")
    if not args.signoff_report.is_file():
        failures.append(f"no sign-off report at {args.signoff_report}")
    if failures:
        for failure in failures:
            print(f"FAIL: {args.level}: {failure}")
        return 1
    report = json.loads(args.signoff_report.read_text())

    notes = []
    lines = [
        f"{args.level}: hand-off views against the sign-off run ({args.signoff_report})",
        "",
        "netlist, SPEF and functional SDC   views (ps)  sign-off (ps)  difference (ps)",
    ]
    for corner in CORNERS:
        figures = signed_off(report, corner)
        rows = [(check.replace("_", " "), netlist[corner][f"{check}_ns"], check)
                for check in ("setup", "hold", "output_setup", "output_hold")]
        rows += [(f"{name[len('arrival_'):-len('_ns')]} mean arrival", value, name[:-len("_ns")])
                 for name, value in sorted(netlist[corner].items()) if name.startswith("arrival_")]
        for label, view, key in rows:
            signed = figures.get(key)
            label = f"{label} at {corner}"
            if signed is None or view is None:
                failures.append(f"{label} has no figure to compare")
                lines.append(f"  {label:<32} {ps(view):>10} {ps(signed):>14}")
                continue
            difference = round(1000 * (view - signed), 1) + 0.0
            mark = " *" if abs(difference) > args.tolerance else ""
            lines.append(f"  {label:<32} {ps(view):>10} {ps(signed):>14} {difference:>16.1f}{mark}")
            if mark:
                notes.append(f"{label} is {ps(view)} ps from the views and {ps(signed)} ps signed off")
        dangling = int(netlist[corner].get("dangling", 0))
        if dangling:
            lines.append(f"  ({dangling} drivers at {corner} reach no load and have no net in the SPEF)")
    if notes:
        lines.append(f"  * more than {args.tolerance:g} ps from the sign-off figure")

    lines += [
        "",
        "Liberty view in a shell, clocks propagated to its pins",
        "  check at corner              Liberty (ps) netlist (ps) difference (ps) clock, mean arrival (ps)",
    ]
    for corner in CORNERS:
        for check in PORT_CHECKS:
            view = liberty[corner].get(f"{check}_ns")
            own = netlist[corner].get(f"{check}_ns")
            difference = "-" if view is None or own is None else f"{1000 * (view - own):.1f}"
            clock = clocks["liberty", corner].get(f"{check}_ns", "")
            arrival = netlist[corner].get(f"arrival_{clock}_ns")
            reference = f"{clock} {ps(arrival)}" if clock else "-"
            label = f"{check.replace('_', ' ')} at {corner}"
            lines.append(f"  {label:<28} {ps(view):>12} {ps(own):>12} {difference:>15} {reference:>24}")

    text = "\n".join(lines) + "\n"
    (args.read_dir / "report.txt").write_text(text)
    print(text, end="")
    for note in notes:
        print(f"NOTE: {args.level}: {note}")
    for failure in failures:
        print(f"FAIL: {args.level}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
