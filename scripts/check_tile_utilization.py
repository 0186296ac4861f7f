#!/usr/bin/env python3
"""usage: check_tile_utilization.py DEF LEF...

Routed utilization of the tile: every placed cell but fill and decap, against
the core's rows, within the flow's band (flow/tile/settings.tcl).
"""
import re
import subprocess
import sys


def settings():
    script = ("source flow/tile/settings.tcl\n"
              "puts \"$site_name $routed_utilization $utilization_tolerance\"\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL: flow/tile/settings.tcl: {result.stderr.strip()}")
    site, centre, tolerance = result.stdout.split()
    return site, float(centre), float(tolerance)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    site, centre, tolerance = settings()
    sizes = {}
    for lef in sys.argv[2:]:
        name = None
        for line in open(lef):
            match = re.match(r"\s*(MACRO|SITE)\s+(\S+)", line)
            if match:
                name = match.group(2)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if name and match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    if site not in sizes:
        sys.exit(f"FAIL: no site {site} in the LEF files")
    site_width, row_height = sizes[site]
    core_area = 0.0
    cell_area = 0.0
    cells = 0
    in_components = False
    for line in open(sys.argv[1]):
        match = re.match(rf"ROW \S+ {site} \d+ \d+ \S+ DO (\d+) BY 1 ", line)
        if match:
            core_area += int(match.group(1)) * site_width * row_height
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match or re.match(r"(FILLER|DECAP)", match.group(2)):
                continue
            if match.group(2) not in sizes:
                sys.exit(f"FAIL: no size for {match.group(2)}")
            width, height = sizes[match.group(2)]
            cell_area += width * height
            cells += 1
    if core_area == 0 or cells == 0:
        sys.exit(f"FAIL: {sys.argv[1]} has no rows of {site} or no cells")
    utilization = 100.0 * cell_area / core_area
    low, high = centre - tolerance, centre + tolerance
    print(f"routed utilization {utilization:.1f}%: {cells} cells, {cell_area:.1f} um2 in a core of "
          f"{core_area:.1f} um2, band {low:.0f}% to {high:.0f}%")
    if not low <= utilization <= high:
        sys.exit("FAIL: routed utilization outside the band")


if __name__ == "__main__":
    main()
