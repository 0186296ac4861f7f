#!/usr/bin/env python3
# usage: slvt_share.py NETLIST [NETLIST ...]
import re
import sys

LIMIT_PCT = 25.0
# taps, fill and decap are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)

failed = False
for path in sys.argv[1:]:
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for match in CELL.finditer(open(path).read()):
        if not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: {path}: no kit cell found")
        failed = True
        continue
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}: {path}: {counts['SL']} SLVT of {total} cells, {share:.1f}% (at most {LIMIT_PCT:.0f}%)")
sys.exit(1 if failed else 0)
