#!/usr/bin/env python3
"""Threshold mix of the standard cells"""

import argparse
import collections
import re
import sys

FLAVOURS = ("SL", "L", "R")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")
NETLIST_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def netlist_instances(path):
    with open(path) as text:
        for line in text:
            match = NETLIST_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                yield match.group(2).lstrip("\\"), match.group(1)


def def_instances(path):
    inside = False
    declared = None
    found = 0
    with open(path) as text:
        for line in text:
            if not inside:
                header = re.match(r"^COMPONENTS (\d+) ;", line)
                if header:
                    inside = True
                    declared = int(header.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                found += 1
                yield fields[1], fields[2]
    if declared is None:
        sys.exit(f"vt mix: {path} has no COMPONENTS section")
    if found != declared:
        sys.exit(f"vt mix: {path} declares {declared} components but lists {found}")


def instances(path):
    if path.endswith(".def"):
        return def_instances(path)
    return netlist_instances(path)


def unit_of(name):
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--units", action="store_true", help="also list the mix of each unit")
    args = parser.parse_args()

    # count by flavour
    total = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    skipped = collections.Counter()
    unknown = collections.Counter()
    for name, master in instances(args.design):
        if PHYSICAL.match(master):
            skipped["physical"] += 1
            continue
        if MACRO.match(master):
            skipped["macro"] += 1
            continue
        match = CELL.match(master)
        if not match:
            unknown[master] += 1
            continue
        total[match.group(1)] += 1
        by_unit[unit_of(name)][match.group(1)] += 1

    cells = sum(total.values())
    if unknown:
        for master, count in unknown.most_common(5):
            print(f"vt mix: cell {master} ({count}) has no threshold suffix")
        print("vt mix FAILED: cells of unknown threshold")
        return 1
    if cells == 0:
        print(f"vt mix FAILED: no standard cells found in {args.design}")
        return 1

    # report
    print(f"vt mix of {args.design}: {cells} standard cells "
          f"({skipped['macro']} macros and {skipped['physical']} tap, fill and decap cells not counted)")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS:
        print(f"{NAMES[flavour]:8} {total[flavour]:8d} {100.0 * total[flavour] / cells:6.2f}%")
    if args.units:
        print(f"{'unit':8} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7}")
        for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
            size = sum(counts.values())
            shares = " ".join(f"{100.0 * counts[flavour] / size:6.2f}%" for flavour in FLAVOURS)
            print(f"{unit:8} {size:8d} {shares}")

    share = 100.0 * total["SL"] / cells
    if share > args.limit:
        print(f"vt mix FAILED: SLVT share {share:.2f}% is above the limit of {args.limit:.0f}%")
        return 1
    print(f"vt mix passed: SLVT share {share:.2f}% is within the limit of {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
