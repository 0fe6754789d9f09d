#!/usr/bin/env python3
"""Cell counts of a flat netlist"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fake")
BUFFER = re.compile(r"^(BUF|HB|TIE)")


def instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    total = collections.Counter()
    sequential = collections.Counter()
    macros = collections.Counter()
    buffers = collections.Counter()
    for master, name in instances(args.netlist):
        unit = unit_of(name)
        total[unit] += 1
        if SEQUENTIAL.match(master):
            sequential[unit] += 1
        if MACRO.match(master):
            macros[unit] += 1
        if BUFFER.match(master):
            buffers[unit] += 1

    if not total:
        print(f"no cell found in {args.netlist}", file=sys.stderr)
        return 1

    print(f"{'unit':<10}{'cells':>9}{'sequential':>12}{'buffers':>9}{'macros':>8}")
    for unit in sorted(total, key=lambda key: -total[key]):
        print(f"{unit:<10}{total[unit]:>9}{sequential[unit]:>12}{buffers[unit]:>9}{macros[unit]:>8}")
    print(f"{'total':<10}{sum(total.values()):>9}{sum(sequential.values()):>12}"
          f"{sum(buffers.values()):>9}{sum(macros.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
