#!/usr/bin/env python3
"""usage: check_insertion.py REPORT.json [REFERENCE_PS]...

The cluster's clock insertion at SS, TT and FF, the mean core_clk arrival at
its clock pins that sign-off's port skew items give in func mode, against
release 1.0's figures in the integration notes (459, 327 and 252 ps), and
the port skew items' own verdicts. Fails on an insertion more than 10 ps
from the reference, on a failed or missing item, or on an unparsed one.
"""
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")
REFERENCE_PS = (459.0, 327.0, 252.0)
TOLERANCE_PS = 10.0


def main():
    if len(sys.argv) not in (2, 5):
        sys.exit(__doc__)
    reference = [float(value) for value in sys.argv[2:]] or list(REFERENCE_PS)
    report = json.load(open(sys.argv[1]))
    checks = report.get("checks", {})
    if "clocks" not in checks:
        sys.exit(f"FAIL: {sys.argv[1]} has no clocks check")
    items = {item["name"]: item for item in checks["clocks"]["items"]}
    failed = False
    for corner, expected in zip(CORNERS, reference):
        name = f"port_skew/func/{corner}/core_clk"
        if name not in items:
            sys.exit(f"FAIL: no item {name}")
        item = items[name]
        match = re.search(r"mean ([\d.]+)", item["text"])
        if not match:
            sys.exit(f"FAIL: {name}: unparsed text {item['text']}")
        insertion = 1000.0 * float(match.group(1))
        verdict = "ok"
        if abs(insertion - expected) > TOLERANCE_PS:
            verdict = f"more than {TOLERANCE_PS:.0f} ps from {expected:.0f}"
            failed = True
        if item["status"] != "pass":
            verdict += f", port skew {item['status']}"
            failed = True
        print(f"{corner}: insertion {insertion:.1f} ps against {expected:.0f} ps, {verdict}; {item['text']}")
    if failed:
        sys.exit("FAIL: clock insertion or port skew")


if __name__ == "__main__":
    main()
