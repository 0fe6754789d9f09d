#!/usr/bin/env python3
"""Scan shift set-up and verdict"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_check import kit_cell_models, macro_models  # noqa: E402

CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(CLK|D|SE|SI)\(([^()]*)\)")


def read_chains(path):
    if not os.path.isfile(path):
        sys.exit(f"scan shift: chain report {path} not found")
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None:
                name = line.strip().replace("\\[", "[").replace("\\]", "]")
                chains[current]["flops"].append(name)
            elif line.strip():
                sys.exit(f"scan shift: {path}:{number}: line not understood")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan shift: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            sys.exit(f"scan shift: chain {chain} lists {len(entry['flops'])} flops but gives length {entry['length']}")
    return chains


def scan_flops(netlist):
    """Return each scan flop's input nets by pin."""
    flops = {}
    name = None
    with open(netlist) as text:
        for line in text:
            match = SCAN_FLOP.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                flops[name] = {}
            if name is None:
                continue
            for pin, net in PIN.findall(line):
                flops[name][pin] = net.strip()
            if ");" in line:
                name = None
    return flops


def cut_chain(netlist, copy, flop):
    """Copy the netlist with the scan input of one flop tied low."""
    escaped = "\\" + flop + " "
    state = "search"
    with open(netlist) as source, open(copy, "w") as out:
        for line in source:
            if state == "search" and escaped in line and SCAN_FLOP.match(line):
                state = "inside"
            if state == "inside" and ".SI(" in line:
                line = re.sub(r"\.SI\((\\\S+ |[^)]*)\)", ".SI(1'b0)", line)
                state = "done"
            out.write(line)
    if state != "done":
        sys.exit(f"scan shift: flop {flop} or its SI pin not found in {netlist}")


def prepare(args):
    if not os.path.isfile(args.netlist):
        sys.exit(f"scan shift: netlist {args.netlist} not found")
    chains = read_chains(args.chains)
    os.makedirs(args.out, exist_ok=True)

    # every scan flop on exactly one chain
    # An idle spare flop has its clock, data and scan pins on its group's
    # tie-low net and stays off the chains. A spare flop that a respin put to
    # use must be on a chain like any other.
    pins = scan_flops(args.netlist)
    idle = {name for name, nets in pins.items() if name.startswith("spare") and "CLK" in nets
            and all(nets.get(pin) == nets["CLK"] for pin in ("D", "SE", "SI"))}
    flops = set(pins) - idle
    listed = [name for chain in chains.values() for name in chain["flops"]]
    missing = [name for name in listed if name not in flops]
    unchained = flops - set(listed)
    in_use = sorted(name for name in flops if name.startswith("spare"))
    print(f"scan shift: {len(flops)} scan flops in {args.netlist}, {len(listed)} on the chains, "
          f"{len(idle)} idle spare flops left out")
    for name in in_use:
        print(f"scan shift: spare flop {name} is in use")
    if missing or unchained or len(set(listed)) != len(listed):
        for name in missing[:5]:
            print(f"  listed but not a scan flop: {name}")
        for name in sorted(unchained)[:5]:
            print(f"  scan flop on no chain: {name}")
        sys.exit("scan shift FAILED: the chain report and the netlist disagree")

    with open(os.path.join(args.out, "chains.hex"), "w") as lengths:
        for chain in range(CHAINS):
            lengths.write(f"{chains[chain]['length']:x}\n")
            print(f"scan shift: chain {chain} ({chains[chain]['clock']}) {chains[chain]['length']} flops")

    netlist = os.path.abspath(args.netlist)
    if args.cut is not None:
        members = chains[args.cut]["flops"]
        flop = members[len(members) // 2]
        netlist = os.path.abspath(os.path.join(args.out, "cut.v"))
        cut_chain(args.netlist, netlist, flop)
        print(f"scan shift: chain {args.cut} cut before flop {len(members) // 2 + 1} ({flop}) in {netlist}")

    root = os.path.abspath(args.root)
    cells = kit_cell_models(args.platform, os.path.join(args.out, "cells"))
    files = cells + macro_models(root, True) + [netlist, os.path.join(root, "tb", "slsd_scan_tb.sv")]
    with open(os.path.join(args.out, "scan.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    return 0


def judge(args):
    if not os.path.isfile(args.log):
        print(f"scan shift FAILED: no log {args.log}")
        return 1
    with open(args.log, errors="replace") as log:
        lines = log.read().splitlines()
    passes = [line for line in lines if re.match(r"^scan shift: chain \d+ passes", line)]
    misses = [line for line in lines if line.startswith("FAIL chain ")]
    errors = [line for line in lines if re.match(r"^\s*(ERROR|FATAL|Error|error)\b", line)]
    passed = any(line.strip() == "scan shift PASSED" for line in lines)
    for line in passes + misses:
        print(line)

    if args.expect_failure is not None:
        cut = [line for line in misses if line.startswith(f"FAIL chain {args.expect_failure}:")]
        if cut and len(passes) == CHAINS - 1:
            print(f"scan shift: {args.log}: the cut chain {args.expect_failure} failed as expected")
            return 0
        print(f"scan shift FAILED: {args.log}: the cut in chain {args.expect_failure} was not caught")
        return 1

    if args.status == 0 and passed and len(passes) == CHAINS and not misses and not errors:
        print(f"scan shift: {args.log}: all {CHAINS} chains pass")
        return 0
    print(f"scan shift FAILED: {args.log} (simulator exit {args.status}, {len(passes)} of {CHAINS} chains pass)")
    for line in errors[:8]:
        print("  " + line)
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--cut", type=int, choices=range(CHAINS))
    setup.add_argument("--root", default=".")
    setup.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))

    verdict = commands.add_parser("judge")
    verdict.add_argument("log")
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--expect-failure", type=int, metavar="CHAIN")

    args = parser.parse_args()
    if args.command == "prepare":
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
