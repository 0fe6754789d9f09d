#!/usr/bin/env python3
"""Spare cell count, groups and reach"""

import argparse
import collections
import glob
import math
import os
import re
import sys

import numpy

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")
SPARE = "spare"

# Every group needs these cells. The kit has no two-input mux, so a second
# inverter stands for the mux, as the specification's spare group does.
GROUP_NEEDS = (
    ("NAND2", r"^NAND2x"),
    ("NOR2", r"^NOR2x"),
    ("AOI", r"^AOI\d"),
    ("inverter and mux", r"^(INVx|MUX)"),
    ("scan flop", r"^SDF"),
)
GROUP_COUNTS = {"inverter and mux": 2, "scan flop": 2}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    units = None
    declared = None
    components = []
    inside = False
    pending = ""
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if not fields or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            location = None
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
                    location = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
            components.append((name, master, location))
    if units is None or not inside:
        sys.exit(f"spares check FAILED: {path} has no UNITS or COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"spares check FAILED: {path} declares {declared} components but lists {len(components)}")
    return units, components


def cluster(points, radius):
    """Join spare cells whose origins lie within radius of each other."""
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    bins = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        bins[(int(x // radius), int(y // radius))].append(index)
    for (column, row), members in bins.items():
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for index in members:
                    for other in bins.get((other_column, other_row), ()):
                        if other > index and math.dist(points[index], points[other]) <= radius:
                            parent[root(other)] = root(index)
    groups = collections.defaultdict(list)
    for index in range(len(points)):
        groups[root(index)].append(index)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's three flavours)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--share", type=float, default=1.5, help="lowest spare share of instances in percent")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance to a group in um")
    parser.add_argument("--link", type=float, default=5.0, help="spacing that joins spare cells into a group, um")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    sizes = lef_sizes(lefs)
    if not sizes:
        sys.exit("spares check FAILED: no cell sizes read from the LEF files")
    units, components = read_def(args.def_file)
    failures = []

    # count
    kinds = collections.Counter()
    spares = []
    cells = []
    for name, master, location in components:
        if PHYSICAL.match(master):
            kinds["physical"] += 1
            continue
        if MACRO.match(master):
            kinds["macro"] += 1
            continue
        if location is None:
            sys.exit(f"spares check FAILED: {name} is not placed")
        if master not in sizes:
            sys.exit(f"spares check FAILED: no LEF size for {master}")
        width, height = sizes[master]
        x, y = location[0] / units, location[1] / units
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry = (name, re.sub(r"_ASAP7_75t_\w+$", "", master), x, y, width, height)
        if name.startswith(SPARE):
            spares.append(entry)
        else:
            cells.append(entry)
    instances = len(cells) + len(spares) + kinds["macro"]
    share = 100.0 * len(spares) / instances
    print(f"spares check of {args.def_file}: {instances} instances ({kinds['macro']} macros, "
          f"{kinds['physical']} tap, fill and decap cells not counted)")
    print(f"spares check: {len(spares)} spare cells, {share:.2f}% of instances (at least {args.share}%)")
    if not spares:
        print("spares check FAILED: no spare cells are placed")
        return 1
    if share < args.share:
        failures.append(f"spare share {share:.2f}% is below {args.share}%")

    # groups and their contents
    groups = cluster([(entry[2], entry[3]) for entry in spares], args.link)
    boxes = []
    incomplete = 0
    for members in groups:
        masters = [spares[index][1] for index in members]
        missing = []
        for label, pattern in GROUP_NEEDS:
            have = sum(1 for master in masters if re.match(pattern, master))
            if have < GROUP_COUNTS.get(label, 1):
                missing.append(label)
        if missing:
            incomplete += 1
            if incomplete <= 5:
                first = spares[members[0]]
                print(f"  group at ({first[2]:.2f}, {first[3]:.2f}) lacks {', '.join(missing)}: {' '.join(sorted(masters))}")
        boxes.append((min(spares[i][2] for i in members), min(spares[i][3] for i in members),
                      max(spares[i][2] + spares[i][4] for i in members),
                      max(spares[i][3] + spares[i][5] for i in members)))
    print(f"spares check: {len(groups)} groups, {incomplete} incomplete")
    if incomplete:
        failures.append(f"{incomplete} of {len(groups)} groups lack a required cell")

    # reach, measured at the corners of every cell
    box = numpy.array(boxes)
    corners = numpy.array([(x + dx, y + dy) for _, _, x, y, w, h in cells for dx in (0.0, w) for dy in (0.0, h)])
    nearest = numpy.empty(len(corners))
    for start in range(0, len(corners), 20000):
        chunk = corners[start:start + 20000]
        dx = numpy.maximum(numpy.maximum(box[None, :, 0] - chunk[:, None, 0], 0.0), chunk[:, None, 0] - box[None, :, 2])
        dy = numpy.maximum(numpy.maximum(box[None, :, 1] - chunk[:, None, 1], 0.0), chunk[:, None, 1] - box[None, :, 3])
        nearest[start:start + len(chunk)] = numpy.sqrt(dx * dx + dy * dy).min(axis=1)
    worst = int(nearest.argmax())
    over = int((nearest.reshape(-1, 4).max(axis=1) > args.reach).sum())
    print(f"spares check: farthest cell corner {nearest[worst]:.2f} um from a group "
          f"({cells[worst // 4][0]}), {over} cells beyond {args.reach} um")
    if over:
        failures.append(f"{over} cells lie beyond {args.reach} um of a spare group")

    print("spares check: tied inputs and tied flop clocks are not checked here")
    if failures:
        for failure in failures:
            print(f"spares check FAILED: {failure}")
        return 1
    print("spares check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
