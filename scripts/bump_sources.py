#!/usr/bin/env python3
"""Bump feed points of the power grid."""

import argparse
import re
import sys

BUMP_PITCH = 40.0
PAD_HALF = 8.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)
NETS = ("VDD", "VSS")
BEGIN = "# bump feed points, written by scripts/bump_sources.py"
END = "# end of bump feed points"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    outline = [(float(x) / units, float(y) / units)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((float(y1), float(y2)))
            straps[net].append((float(x1) / units, low / units, high / units, float(width) / units))
    return outline, straps


def inside(outline, x, y):
    # even-odd rule on the outline polygon
    count = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y):
            crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if crossing > x:
                count += 1
    return count % 2 == 1


def feed_points(outline, straps):
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    points = {net: [] for net in NETS}
    columns = int(width // BUMP_PITCH) + 1
    rows = int(height // BUMP_PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            net = NETS[(column + row) % 2]
            x = BUMP_PITCH / 2 + column * BUMP_PITCH
            y = BUMP_PITCH / 2 + row * BUMP_PITCH
            # take the nearest strap of the bump's net that runs under the whole pad
            best = None
            for strap_x, low, high, _ in straps[net]:
                if low > y - PAD_HALF or high < y + PAD_HALF:
                    continue
                if best is None or abs(strap_x - x) < abs(best - x):
                    best = strap_x
            if best is None or abs(best - x) > BUMP_PITCH / 2:
                continue
            if not all(inside(outline, best, y + offset) for offset in (-PAD_HALF, PAD_HALF)):
                continue
            for offset in POINT_OFFSETS:
                points[net].append((round(best, 3), round(y + offset, 3)))
    return points


def toml_lines(points):
    lines = [BEGIN]
    for net in NETS:
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--toml", help="sign-off configuration whose feed points are replaced or checked")
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other points")
    args = parser.parse_args()

    print(f"bump sources: reading {args.def_file}")
    outline, straps = read_def(args.def_file)
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bump sources: FAIL, no M9 strap of {net} in {args.def_file}")
    points = feed_points(outline, straps)
    for net in NETS:
        print(f"bump sources: {net} {len(points[net]) // len(POINT_OFFSETS)} bumps on "
              f"{len(straps[net])} straps")
        if not points[net]:
            sys.exit(f"bump sources: FAIL, no bump lands on {net}")
    lines = toml_lines(points)
    if not args.toml:
        print("\n".join(lines))
        return

    text = open(args.toml).read().splitlines()
    if BEGIN not in text or END not in text:
        sys.exit(f"bump sources: FAIL, {args.toml} has no feed point section")
    first = text.index(BEGIN)
    last = text.index(END)
    if args.check:
        if text[first:last + 1] != lines:
            sys.exit(f"bump sources: FAIL, the feed points in {args.toml} differ from this layout's")
        print("bump sources: PASS, the configuration matches the layout")
        return
    text[first:last + 1] = lines
    open(args.toml, "w").write("\n".join(text) + "\n")
    print(f"bump sources: wrote {args.toml}")


if __name__ == "__main__":
    main()
