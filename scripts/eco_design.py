#!/usr/bin/env python3
"""usage: eco_design.py [--check] [--root DIR]

Writes designs/lea_cluster_eco.json from design.json: the sources, bench and
model are the patched copies in build/eco/src, and the bench gains the runs
listed in eco/bench_runs.txt. With --check nothing is written, and the
script fails if the committed file differs from what it would write.
"""
import json
import os
import sys

SOURCE = "design.json"
TARGET = "designs/lea_cluster_eco.json"
RUNS = "eco/bench_runs.txt"
PATCHED = "build/eco/src/"


def patched(path):
    return PATCHED + path if path.split("/")[0] in ("rtl", "tb", "model") else path


def main():
    options = sys.argv[1:]
    check = "--check" in options
    if "--root" in options:
        os.chdir(options[options.index("--root") + 1])
    design = json.load(open(SOURCE))
    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])
    runs = [line.split("#")[0].strip() for line in open(RUNS)]
    runs = [run for run in runs if run]
    if not runs:
        sys.exit(f"{RUNS} lists no run")
    for run in runs:
        plusarg = f"+test={run}"
        if plusarg in design["bench"]["plusargs"]:
            sys.exit(f"{RUNS}: {run} is already a run of {SOURCE}")
        design["bench"]["plusargs"].append(plusarg)
    text = json.dumps(design, indent=2) + "\n"
    try:
        current = open(TARGET).read()
    except FileNotFoundError:
        current = None
    if current == text:
        print(f"{TARGET} is up to date")
        return
    if check:
        sys.exit(f"{TARGET} differs from {SOURCE} and {RUNS}: rerun scripts/eco_design.py")
    open(TARGET, "w").write(text)
    print(f"wrote {TARGET}")


if __name__ == "__main__":
    main()
