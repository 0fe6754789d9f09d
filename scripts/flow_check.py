#!/usr/bin/env python3
"""Flow check of the routed block"""

import argparse
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^(\S+).*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)\s*$")
CONGESTION_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
UNMATCHED = re.compile(r"not found|does nothing|matches nothing")


class Unreadable(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text(errors="replace")


def first_count(path, label):
    match = re.search(rf"^{label}: (\d+)$", read(path), re.M)
    if not match:
        raise Unreadable(f"{path} has no line '{label}: N'")
    return int(match.group(1))


def overflow(build):
    path = build / "groute.log"
    totals = [CONGESTION_TOTAL.match(line) for line in read(path).splitlines()]
    totals = [int(match.group(1)) for match in totals if match]
    if not totals:
        raise Unreadable(f"{path} has no congestion table")
    return totals[-1], "tracks over the adjusted capacity at the end of global routing"


# The respin's script writes every report of its one stage to one folder.
ROUTE_REPORTS = "route_reports"
FINAL_REPORTS = "final_reports"


def unrouted(build):
    count = first_count(build / ROUTE_REPORTS / "unrouted.txt", "unrouted nets")
    return count, "unrouted signal nets"


def router_drc(build):
    path = build / ROUTE_REPORTS / "route_drc.rpt"
    count = sum(1 for line in read(path).splitlines() if line.startswith("violation type:"))
    return count, "router DRC markers"


def slack(build, check, corner):
    path = build / FINAL_REPORTS / f"{check}_{corner}.txt"
    text = read(path)
    if "Slack" not in text:
        raise Unreadable(f"{path} has no slack table")
    # an endpoint may be listed under several path groups
    worst = {}
    for line in text.splitlines():
        match = SLACK_LINE.match(line)
        if match and match.group(5) == "VIOLATED":
            endpoint = match.group(1)
            worst[endpoint] = min(worst.get(endpoint, 0.0), float(match.group(4)))
    violated = list(worst.values())
    if not violated:
        return 0, f"{check} endpoints under zero slack at the {corner} corner"
    return len(violated), (f"{check} endpoints under zero slack at the {corner} corner "
                           f"(WNS {min(violated):.2f} ps, TNS {sum(violated):.1f} ps)")


def limits(build):
    # The timer writes nothing here when no pin is over its limit.
    path = build / FINAL_REPORTS / "limits.txt"
    lines = read(path).splitlines()
    violated = [line for line in lines if "(VIOLATED)" in line]
    headers = [line for line in lines if re.match(r"^max (slew|capacitance|fanout)", line)]
    if lines and not headers:
        raise Unreadable(f"{path} has lines but no limit table")
    kinds = sorted({line.split()[1] for line in headers})
    return len(violated), "pins over their slew, capacitance or fanout limit" + (
        f" ({', '.join(kinds)})" if kinds else "")


def unread_inputs(build):
    # input ports that no cell of the final netlist reads
    text = read(build / "final.v")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    read_bits = set()
    for match in re.finditer(r"\.\w+\(\s*(\\?[\w\[\]]+)\s*\)", text):
        read_bits.add(match.group(1).lstrip("\\"))
    return inputs - read_bits


def unconstrained(build, mode):
    path = build / f"final_reports/constraints_{mode}.txt"
    text = read(path)
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?\.?\n((?:  \S+\n)*)", text)
    if not match:
        return 0, f"unconstrained endpoints in mode {mode}"
    listed = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    if len(listed) != int(match.group(1)):
        raise Unreadable(f"{path} lists {len(listed)} unconstrained endpoints, not {match.group(1)}")
    # An input port that no cell reads ends no path, and the timer lists it only
    # because it has nothing behind it.
    unread = unread_inputs(build)
    left = [name for name in listed if name not in unread]
    note = f"unconstrained endpoints in mode {mode}"
    if len(left) < len(listed):
        note += f" ({len(listed) - len(left)} unread input ports left out: {', '.join(sorted(set(listed) - set(left)))})"
    return len(left), note


def unmatched(build, mode):
    path = build / f"final_reports/constraints_{mode}.log"
    # the constraints are read twice, before and after the clocks are set up
    lines = {line for line in read(path).splitlines() if UNMATCHED.search(line)}
    if "constraints:" not in read(path):
        raise Unreadable(f"{path} does not show the constraints being read")
    return len(lines), f"constraints of mode {mode} that match nothing"


def macros(build):
    path = build / "final_reports/macros.txt"
    lines = read(path).splitlines()
    if not lines:
        raise Unreadable(f"{path} lists no macro")
    illegal = [line for line in lines if line.startswith("illegal")]
    return len(illegal), f"illegal macros of {len(lines)}"


def supply(build):
    count = first_count(build / "final_reports/supply.txt", "unconnected supply pins")
    return count, "unconnected supply pins"


def equivalence(build):
    status = read(build / "equivalence.status").strip()
    if not status.isdigit():
        raise Unreadable(f"{build / 'equivalence.status'} holds no exit status")
    verdict = {"0": "proved equal", "1": "found different", "2": "left undecided"}.get(status, "failed to run")
    return (0 if status == "0" else 1), f"proofs of the final netlist against the RTL failed ({verdict}, exit {status})"


def load_pending(path):
    pending = {}
    for line in read(path).splitlines():
        if line.strip():
            key, _, reason = line.partition("  ")
            pending[key.strip()] = reason.strip()
    return pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--only", nargs="+", help="keys that begin with one of these")
    parser.add_argument("--respin", action="store_true",
                        help="read the respin's layout, which has no global route and keeps the base's constraints")
    args = parser.parse_args()

    # respin items
    # The respin adds no cell and changes no constraint, so only its wires,
    # timing and electrical limits are read again.
    global ROUTE_REPORTS, FINAL_REPORTS
    if args.respin:
        ROUTE_REPORTS = FINAL_REPORTS = "reports"
        items = [("flow_check/respin/unrouted", unrouted, ()),
                 ("flow_check/respin/router_drc", router_drc, ())]
        for check in ("setup", "hold"):
            for corner in args.corners:
                items.append((f"flow_check/respin/{check}/{corner}", slack, (check, corner)))
        items.append(("flow_check/respin/limits", limits, ()))
        return judge(items, args)

    # items and their keys in the pending list
    items = [("flow_check/overflow", overflow, ()),
             ("flow_check/unrouted", unrouted, ()),
             ("flow_check/router_drc", router_drc, ())]
    for check in ("setup", "hold"):
        for corner in args.corners:
            items.append((f"flow_check/{check}/{corner}", slack, (check, corner)))
    items.append(("flow_check/limits", limits, ()))
    for mode in args.modes:
        items.append((f"flow_check/unconstrained/{mode}", unconstrained, (mode,)))
        items.append((f"flow_check/unmatched/{mode}", unmatched, (mode,)))
    items += [("flow_check/macros", macros, ()),
              ("flow_check/supply", supply, ())]
    # The equivalence proof runs after the other items, so it is judged only on request.
    if args.only and "flow_check/equivalence" in args.only:
        items.append(("flow_check/equivalence", equivalence, ()))

    return judge(items, args)


def judge(items, args):
    if args.only:
        items = [item for item in items if any(item[0].startswith(prefix) for prefix in args.only)]
        if not items:
            print(f"flow check: no item begins with {' or '.join(args.only)}")
            return 1

    pending = load_pending(args.pending)
    failed = 0
    for key, check, extra in items:
        try:
            count, what = check(args.build, *extra)
        except Unreadable as error:
            print(f"FAIL    {key}: {error}")
            failed += 1
            continue
        if count == 0 and key in pending:
            print(f"FAIL    {key}: 0 {what}, but listed as pending: remove the row")
            failed += 1
        elif count == 0:
            print(f"pass    {key}: 0 {what}")
        elif key in pending:
            print(f"pending {key}: {count} {what}; listed: {pending[key]}")
        else:
            print(f"FAIL    {key}: {count} {what}")
            failed += 1

    print(f"flow check: {failed} failed of {len(items)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
