#!/usr/bin/env python3
"""Hand-off summary of one revision"""

import argparse
import collections
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_mix  # noqa: E402

TIMING_ITEMS = ("setup", "hold", "output_setup", "output_hold")


def check_items(report, name, prefixes):
    check = report["checks"].get(name)
    if check is None or check["status"] in ("n/a", "error"):
        sys.exit(f"handoff summary: FAIL, the sign-off report has no {name} result")
    items = [item for item in check["items"] if item["name"].split("/")[0] in prefixes]
    if not items:
        sys.exit(f"handoff summary: FAIL, the {name} check lists no {' or '.join(prefixes)} items")
    return check["status"], items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the sign-off report
    print(f"handoff summary: reading {args.report}")
    try:
        with open(args.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff summary: FAIL, no sign-off report ({error}); run make signoff first")
    if report["not_run"]:
        sys.exit(f"handoff summary: FAIL, the run left out {', '.join(report['not_run'])}; a whole run is needed")

    # check that the run judged this layout
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in report["inputs"].values():
        sys.exit(f"handoff summary: FAIL, {args.def_file} is not the layout that the sign-off run judged")
    lines = [f"{args.revision}: sign-off verdict {report['verdict']} ({report['name']}, signoff {report['version']})",
             ""]

    # timing
    status, items = check_items(report, "slack", TIMING_ITEMS)
    lines.append(f"timing, worst slack of each mode and corner (slack check: {status})")
    lines += [f"  {item['name']:22} {item['text']}" for item in items]
    lines.append("")

    # static IR drop
    status, items = check_items(report, "ir", ("drop",))
    lines.append(f"static IR drop (ir check: {status})")
    lines += [f"  {item['name']:22} {item['text']}" for item in items]
    lines.append("")

    # threshold mix
    print(f"handoff summary: counting cells of {args.def_file}")
    counts = collections.Counter()
    for _, master in vt_mix.def_instances(args.def_file):
        match = vt_mix.CELL.match(master)
        if match and not vt_mix.PHYSICAL.match(master):
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"handoff summary: FAIL, no standard cells in {args.def_file}")
    lines.append(f"threshold mix of {cells} logic cells (taps, fill and decaps not counted)")
    lines += [f"  {vt_mix.NAMES[flavour]:6} {counts[flavour]:8d} {100.0 * counts[flavour] / cells:6.2f}%"
              for flavour in vt_mix.FLAVOURS]

    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"handoff summary: wrote {args.out}")


if __name__ == "__main__":
    main()
