#!/usr/bin/env python3
"""Register name for a used spare flop"""

import argparse
import re
import sys


def instance_pattern(name):
    # an instance name, plain or escaped, between its cell type and its pin list
    if name.startswith("\\"):
        return re.compile(rf"(^\s*\w+\s+){re.escape(name)}(\s+\()", re.M)
    return re.compile(rf"(^\s*\w+\s+){re.escape(name)}(\s*\()", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--eco-report", required=True, help="the respin script's report, which names the sticky group")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--register", required=True, help="RTL register that the group's first flop holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # find the flop that the respin used
    match = re.search(r"^sticky group (\S+)$", open(args.eco_report).read(), re.M)
    if not match:
        print(f"name spare flop: {args.eco_report} names no sticky group")
        return 1
    flop = f"{match.group(1)}_flop0"

    # find the name that synthesis gave the register
    names = re.findall(rf"^\s*\w+\s+(\\{re.escape(args.register)}\$\S+)\s+\(", open(args.synth).read(), re.M)
    if len(names) != 1:
        print(f"name spare flop: {len(names)} instances of {args.register} in {args.synth}, not 1")
        return 1
    name = names[0]

    # rename the flop, and nothing else
    text = open(args.netlist).read()
    if len(instance_pattern(name).findall(text)) != 0:
        print(f"name spare flop: {args.netlist} already has an instance {name}")
        return 1
    text, count = instance_pattern(flop).subn(lambda found: f"{found.group(1)}{name} {found.group(2).lstrip()}", text)
    if count != 1:
        print(f"name spare flop: {count} instances {flop} in {args.netlist}, not 1")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"name spare flop: {flop} is named {name} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
