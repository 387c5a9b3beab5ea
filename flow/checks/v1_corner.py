#!/usr/bin/env python3
"""V1 cuts closer than 23 nm corner to corner, over the whole routed block.

The kit's deck wants 23 nm between the corners of two V1 cuts with an M2
end-cap (V1.S.2), and the technology LEF that the router reads gives V1 only
18 nm. Sign-off runs the deck on a sample of windows, so this check reads
every V1 cut of the final DEF: the routed vias, the supply rails' via arrays
and the cells' own cuts (from the cell LEFs, placed by orientation). It
flags every diagonal pair under the limit, with or without an end-cap, and
so is stricter than the rule.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT_UM = 0.023
BUCKET_UM = 0.1


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def read_lef_cuts(paths):
    masters = {}
    for path in paths:
        name = None
        layer = None
        for line in Path(path).read_text().splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                name = tokens[1]
                masters[name] = {"size": None, "cuts": []}
                layer = None
            elif name is None:
                continue
            elif tokens[0] == "SIZE":
                masters[name]["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "LAYER":
                layer = tokens[1]
            elif tokens[0] == "RECT" and layer == "V1":
                masters[name]["cuts"].append(tuple(float(t) for t in tokens[1:5]))
            elif tokens[0] == "END" and tokens[1:2] == [name]:
                name = None
    return masters


def place(rect, size, orient):
    a, b, c, d = rect
    width, height = size
    if orient == "N":
        return a, b, c, d
    if orient == "FS":
        return a, height - d, c, height - b
    if orient == "S":
        return width - c, height - d, width - a, height - b
    if orient == "FN":
        return width - c, b, width - a, d
    fail(f"orientation {orient} not handled")


def read_def_cuts(path, masters, via_half_um):
    cuts = []
    units = None
    arrays = {}
    section = None
    net = None
    components = 0
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        match = re.match(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS)\s", line)
        if match:
            section = match.group(1)
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        if units is None:
            fail("no UNITS line ahead of the DEF's sections")
        if section == "VIAS":
            match = re.match(r"\s*-\s+(\S+).*LAYERS M1 V1 M2", line)
            if match:
                fields = re.search(r"CUTSIZE (\d+) (\d+).*CUTSPACING (\d+) (\d+).*ROWCOL (\d+) (\d+)", line)
                if not fields:
                    fail(f"V1 via rule not understood: {line.strip()}")
                arrays[match.group(1)] = [int(v) / units for v in fields.groups()[:4]] + \
                    [int(v) for v in fields.groups()[4:]]
        elif section == "COMPONENTS":
            match = re.search(r"-\s+(\S+)\s+(\S+).*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            components += 1
            inst, master, x, y, orient = match.groups()
            if master not in masters or not masters[master]["cuts"]:
                continue
            x = int(x) / units
            y = int(y) / units
            for rect in masters[master]["cuts"]:
                a, b, c, d = place(rect, masters[master]["size"], orient)
                cuts.append((x + a, y + b, x + c, y + d, f"{inst} ({master})"))
        else:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*(\S+)", line):
                if via == "VIA12":
                    x = int(x) / units
                    y = int(y) / units
                    cuts.append((x - via_half_um, y - via_half_um, x + via_half_um, y + via_half_um, net))
                elif via in arrays:
                    width, height, space_x, space_y, rows, columns = arrays[via]
                    x = int(x) / units
                    y = int(y) / units
                    left = x - (columns * width + (columns - 1) * space_x) / 2
                    bottom = y - (rows * height + (rows - 1) * space_y) / 2
                    for row in range(rows):
                        for column in range(columns):
                            x0 = left + column * (width + space_x)
                            y0 = bottom + row * (height + space_y)
                            cuts.append((x0, y0, x0 + width, y0 + height, net))
    if components == 0:
        fail(f"{path}: no placed component")
    return cuts


def close_pairs(cuts):
    buckets = defaultdict(list)
    for index, cut in enumerate(cuts):
        buckets[(int(cut[0] // BUCKET_UM), int(cut[1] // BUCKET_UM))].append(index)
    pairs = []
    for index, a in enumerate(cuts):
        column, row = int(a[0] // BUCKET_UM), int(a[1] // BUCKET_UM)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets.get((column + dx, row + dy), ()):
                    if other <= index:
                        continue
                    b = cuts[other]
                    gap_x = max(b[0] - a[2], a[0] - b[2])
                    gap_y = max(b[1] - a[3], a[1] - b[3])
                    if gap_x > 1e-6 and gap_y > 1e-6:
                        distance = math.hypot(gap_x, gap_y)
                        if distance < LIMIT_UM - 1e-6:
                            pairs.append((distance, a, b))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True, help="gives the VIA12 cut")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.tech_lef, *args.cell_lef]:
        if not Path(path).is_file():
            fail(f"{path}: missing")
    tech = Path(args.tech_lef).read_text()
    match = re.search(r"VIA VIA12 .*?LAYER V1 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", tech, re.S)
    if not match:
        fail("no V1 cut in the technology LEF's VIA12")
    via_half_um = (float(match.group(3)) - float(match.group(1))) / 2
    masters = read_lef_cuts(args.cell_lef)
    cuts = read_def_cuts(args.def_path, masters, via_half_um)
    pairs = close_pairs(cuts)
    print(f"{len(cuts)} V1 cuts read from {args.def_path}")
    for distance, a, b in sorted(pairs, key=lambda pair: pair[0]):
        print(f"  {distance * 1000:.1f} nm  {a[4]} at ({a[0]:.3f}, {a[1]:.3f})  "
              f"{b[4]} at ({b[0]:.3f}, {b[1]:.3f})")
    if pairs:
        fail(f"{len(pairs)} V1 cut pairs under {LIMIT_UM * 1000:.0f} nm corner to corner")
    print(f"CHECK PASS no V1 cut pair under {LIMIT_UM * 1000:.0f} nm corner to corner")


if __name__ == "__main__":
    main()
