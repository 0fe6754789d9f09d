#!/usr/bin/env python3
"""Reset check file lists and verdict"""

import argparse
import os
import re
import sys

KIT_MODELS = "verilog/stdcell"
FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)


def rtl_files(root):
    rtl = os.path.join(root, "rtl")
    package = os.path.join(rtl, "slsd_pkg.sv")
    others = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv"))
    return [package] + [path for path in others if path != package]


def macro_models(root, with_cells):
    folder = os.path.join(root, "tb", "macros")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    if with_cells:
        models = [path for path in models if os.path.basename(path).startswith("fake")]
    return models


def kit_cell_models(platform, folder):
    """Write the kit's cell models once for each threshold flavour.

    The kit ships models of the regular-threshold cells only. The low and
    super-low flavours have the same logic, so their models are copies with the
    suffix renamed and the shared primitives left out. Flop outputs get 20 ps
    of delay, because in a zero-delay run a flop behind a clock gate or buffer
    would otherwise sample its neighbour's new value.
    """
    source = os.path.join(platform, KIT_MODELS)
    names = sorted(name for name in os.listdir(source) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not names:
        sys.exit(f"no cell models in {source}")
    names.append("empty.v")
    os.makedirs(folder, exist_ok=True)
    written = []
    for flavour in FLAVOURS:
        path = os.path.join(folder, f"asap7_cells_{flavour}.v")
        with open(path, "w") as out:
            for name in names:
                with open(os.path.join(source, name)) as model:
                    text = model.read()
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.02) (\1, \2);", text)
                if flavour != "R":
                    text = PRIMITIVE.sub("", text)
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                out.write(text)
                out.write("\n")
        written.append(path)
    return written


def write_list(args):
    root = os.path.abspath(args.root)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            sys.exit(f"reset check: netlist {args.netlist} not found")
        cells = kit_cell_models(args.platform, os.path.join(os.path.dirname(args.out), "cells"))
        files = cells + macro_models(root, True) + [os.path.abspath(args.netlist)]
    else:
        files = rtl_files(root) + macro_models(root, False)
    files.append(os.path.join(root, "tb", args.testbench))
    with open(args.out, "w") as out:
        out.write("\n".join(files) + "\n")
    print(f"reset check: {len(files)} files listed in {args.out}")


def judge(args):
    if not os.path.isfile(args.log):
        print(f"reset check FAILED: no log {args.log}")
        return 1
    with open(args.log, errors="replace") as log:
        lines = log.read().splitlines()
    caught = [line for line in lines if line.startswith("FAIL ")]
    errors = [line for line in lines if re.match(r"^\s*(ERROR|FATAL|Error|error)\b", line)]
    summary = [line for line in lines if line.startswith("reset check: ") and "checks" in line]
    passed = any(line.strip() == "reset check PASSED" for line in lines)
    for line in summary:
        print(line)

    if args.expect_failure:
        if caught:
            print(f"reset check: {args.log}: failed as expected, {len(caught)} unknown or wrong outputs, first:")
            print("  " + caught[0])
            return 0
        print(f"reset check FAILED: {args.log}: the bad input was not caught")
        return 1

    good = args.status == 0 and passed and not caught and not errors
    if good:
        print(f"reset check: {args.log}: passed")
        return 0
    print(f"reset check FAILED: {args.log} (simulator exit {args.status})")
    if not summary:
        print("  the testbench printed no summary")
    for line in (caught + errors)[:12]:
        print("  " + line)
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list")
    listing.add_argument("--root", default=".")
    listing.add_argument("--netlist")
    listing.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    listing.add_argument("--testbench", default="slsd_reset_tb.sv")
    listing.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("log")
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--expect-failure", action="store_true")

    args = parser.parse_args()
    if args.command == "list":
        write_list(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
