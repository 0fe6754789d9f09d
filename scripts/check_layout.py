#!/usr/bin/env python3
"""Floorplan and scan check of the placed block"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# floorplan targets
UTILIZATION_TOLERANCE = 1.0
CLOCK_PIN_TOLERANCE = 2.0
TAP_DISTANCE = 25.0
TAP_MASTER = "TAPCELL_"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
HOLD_STRIP_DENSITY = 50
TOP_SIGNAL_LAYER = 7
SCAN_CHAINS = 16
BUS_CHAIN = 15
WEST_PREFIXES = ("s_axis_",)
SOUTH_PREFIXES = ("rpt_", "s_axil_", "clk", "rst_n", "axil_clk", "axil_rst_n",
                  "test_mode", "scan_enable", "scan_in", "scan_out")
PLAIN_FLOP_OWNERS = ("u_crg.", "spare")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        raise RuntimeError(f"no LEF file in {lef_dir}")
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": []}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    layout["die"] = points

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            layout["components"][name] = {
                "master": match.group(2), "x": int(match.group(4)) / units,
                "y": int(match.group(5)) / units, "orient": match.group(6), "status": match.group(3)}
        elif record.strip().startswith("-"):
            name = record.split()[1].replace("\\", "")
            layout["components"][name] = {"master": record.split()[2], "status": "UNPLACED"}

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for record in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        special = "+ SPECIAL" in record or "USE POWER" in record or "USE GROUND" in record
        name = match.group(1).replace("\\", "")
        layout["pins"].setdefault(name, []).append({
            "net": match.group(2), "special": special,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None})

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for record in section.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            if not rect:
                continue
            density = re.search(r"\+\s+PARTIAL\s+([\d.]+)", record)
            kind = "placement" if "PLACEMENT" in record else "routing"
            box = tuple(int(value) / units for value in rect.groups())
            soft = "+ SOFT" in record
            layout["blockages"].append({"kind": kind, "box": box, "soft": soft,
                                        "density": float(density.group(1)) if density else 100.0})

    for section_name in ("NETS", "SPECIALNETS"):
        section = re.search(rf"\n{section_name} \d+ ;(.*?)\nEND {section_name}", text, re.S)
        if not section:
            continue
        for record in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", record)
            if not head:
                continue
            net = head.group(1).replace("\\", "")
            if section_name == "NETS":
                layout["nets"][net] = [(inst.replace("\\", ""), pin) for inst, pin in
                                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])]
            for layer, coordinates in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)(?:\s+\d+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)", record):
                xs, ys = [], []
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", coordinates):
                    if x != "*":
                        xs.append(int(x) / units)
                    if y != "*":
                        ys.append(int(y) / units)
                layout["wires"].append((net, layer, min(xs), min(ys), max(xs), max(ys)))
    return layout


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--config", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", help="scan chain list written by the stitching step")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()

    report = Report()
    settings = read_make_settings(args.config)
    sizes = read_lef_sizes(args.lef_dir)
    print(f"reading {args.def_path}")
    layout = read_def(args.def_path)
    components = layout["components"]

    # outline
    die = layout["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width = xs[-1]
    height = ys[-1]
    is_l = len(die) == 6 and xs[0] == 0 and ys[0] == 0
    notch = None
    if is_l:
        inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
        is_l = len(inner) == 1
        if is_l:
            notch = (inner[0][0], inner[0][1], width, height)
            is_l = abs(notch[0] - width / 2) < 0.1 and abs(notch[1] - height / 2) < 0.2
    report.check("outline", is_l, f"die {die}, notch {notch}")
    if not is_l:
        return 1
    l_area = width * height - (width - notch[0]) * (height - notch[1])

    # placement and notch keep-out
    unplaced = [name for name, cell in components.items() if cell["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    missing = sorted({cell["master"] for cell in components.values() if cell["master"] not in sizes})
    report.check("masters", not missing, f"masters without LEF size: {missing[:5]}")
    if missing:
        return 1
    boxes = {}
    for name, cell in components.items():
        if "x" not in cell:
            continue
        w, h = sizes[cell["master"]]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (cell["x"], cell["y"], cell["x"] + w, cell["y"] + h)
    in_notch = [name for name, box in boxes.items() if overlaps(box, notch)]
    report.check("notch cells", not in_notch, f"{len(in_notch)} instances in the notch {in_notch[:3]}")
    notch_wires = [wire for wire in layout["wires"] if overlaps(wire[2:], notch)]
    report.check("notch wires", not notch_wires, f"{len(notch_wires)} wires in the notch {notch_wires[:2]}")

    # utilization over the L
    macros = {name: box for name, box in boxes.items() if components[name]["master"].startswith("fake")}
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = 100.0 * cell_area / l_area
    print(f"note: placed utilization {utilization:.1f}% of the L ({l_area:.0f} um2), memories and taps included")
    if args.floorplan_def:
        start = read_def(args.floorplan_def)["components"]
        start_cells = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in start.values()
                          if not cell["master"].startswith(("fake", "TAPCELL")))
        start_macros = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in start.values()
                           if cell["master"].startswith("fake"))
        spares = 1.0 + float(settings["SPARE_SHARE"]) / 100.0
        target = float(settings["START_UTILIZATION"])
        start_utilization = 100.0 * (start_cells * spares + start_macros) / l_area
        report.check("starting utilization", abs(start_utilization - target) <= UTILIZATION_TOLERANCE,
                     f"{start_utilization:.1f}% of the L with spares, target {target}%")

    # pins
    wrong_side = []
    for name, shapes in layout["pins"].items():
        for shape in shapes:
            if shape["special"]:
                continue
            if shape["x"] is None:
                wrong_side.append((name, "unplaced"))
                continue
            on_west = shape["x"] < 0.5
            on_south = shape["y"] < 0.5
            if name.startswith(WEST_PREFIXES) and not on_west:
                wrong_side.append((name, shape["x"], shape["y"]))
            elif name.startswith(SOUTH_PREFIXES) and not name.startswith(WEST_PREFIXES) and not on_south:
                wrong_side.append((name, shape["x"], shape["y"]))
            elif not name.startswith(WEST_PREFIXES + SOUTH_PREFIXES):
                wrong_side.append((name, "no side rule"))
    signal_pins = sum(1 for shapes in layout["pins"].values() for shape in shapes if not shape["special"])
    report.check("pin sides", not wrong_side and signal_pins > 0,
                 f"{signal_pins} signal pins, {len(wrong_side)} off their edge {wrong_side[:3]}")
    clock = [shape for shape in layout["pins"].get("clk", []) if not shape["special"]]
    centroid = 5.0 * width / 12.0
    clock_ok = len(clock) == 1 and abs(clock[0]["x"] - centroid) <= CLOCK_PIN_TOLERANCE
    report.check("clock pin", clock_ok,
                 f"clk at {[(shape['x'], shape['y']) for shape in clock]}, centroid of the L at x = {centroid:.1f}")

    # memories: pin edges, gaps and hold strips
    def pin_edge(name):
        box = macros[name]
        orient = components[name]["orient"]
        if orient in ("N", "FS"):
            return ("west", (box[0] - 1.0, box[1], box[0], box[3]))
        if orient in ("FN", "S"):
            return ("east", (box[2], box[1], box[2] + 1.0, box[3]))
        return (orient, None)

    blocked_faces = []
    for name in macros:
        side, face = pin_edge(name)
        if face is None:
            blocked_faces.append((name, f"orientation {components[name]['orient']}"))
            continue
        if face[0] < 0 or face[2] > width:
            blocked_faces.append((name, "pins on the die edge"))
        for other, box in macros.items():
            if other != name and overlaps(face, box):
                blocked_faces.append((name, f"pins against {other}"))
    report.check("memory pin edges", not blocked_faces and macros,
                 f"{len(macros)} memories, {len(blocked_faces)} with pins not facing free area {blocked_faces[:3]}")

    residual = [name for name in macros if re.search(r"u_rbuf.*gen_antenna.*gen_bank", name)]
    columns = defaultdict(set)
    for name in residual:
        antenna = int(re.search(r"gen_antenna\[(\d+)\]", name).group(1))
        columns[antenna].add(round(macros[name][0], 2))
    channel_ok = len(residual) == 32 and all(len(columns[antenna]) == 2 for antenna in range(4))
    report.check("residual columns", channel_ok,
                 f"{len(residual)} residual memories, antenna columns {dict(columns)}")

    strips = [block for block in layout["blockages"] if block["kind"] == "placement"
              and (block["soft"] or block["density"] <= HOLD_STRIP_DENSITY)]
    no_strip = [name for name in macros if pin_edge(name)[1] is not None and
                not any(overlaps(pin_edge(name)[1], block["box"]) for block in strips)]
    report.check("hold strips", not no_strip, f"{len(no_strip)} memories without a hold-buffer strip {no_strip[:3]}")

    # Every row in a gap beside a memory must hold a tap cell of its own, unless
    # a hard blockage keeps cells out of the gap.
    taps = defaultdict(list)
    for record in components.values():
        if record["master"].startswith(TAP_MASTER) and "y" in record:
            taps[round(record["y"] / ROW_HEIGHT)].append(record["x"])
    untapped = []
    hard = [block["box"] for block in layout["blockages"]
            if block["kind"] == "placement" and not block["soft"] and block["density"] >= 100]
    for name, (x0, y0, x1, y1) in macros.items():
        others = [box for other, box in macros.items() if other != name]
        east_edge = notch[0] if y1 > notch[1] else width
        north_edge = notch[1] if x1 > notch[0] else height
        gaps = {
            "west": (max([0.0] + [box[2] for box in others if box[2] <= x0 and box[1] < y1 and y0 < box[3]]), y0, x0, y1),
            "east": (x1, y0, min([east_edge] + [box[0] for box in others if box[0] >= x1 and box[1] < y1 and y0 < box[3]]), y1),
            "south": (x0, max([0.0] + [box[3] for box in others if box[3] <= y0 and box[0] < x1 and x0 < box[2]]), x1, y0),
            "north": (x0, y1, x1, min([north_edge] + [box[1] for box in others if box[1] >= y1 and box[0] < x1 and x0 < box[2]])),
        }
        for side, gap in gaps.items():
            size = gap[2] - gap[0] if side in ("west", "east") else gap[3] - gap[1]
            # a gap too small for one row or site holds no cell that a tap must reach
            least = SITE_WIDTH if side in ("west", "east") else ROW_HEIGHT
            if size < least or any(overlaps(gap, block) for block in hard):
                continue
            # A row beside the memory ends at it, so its tap must lie in the gap;
            # a row that runs past the memory may take one within the tap distance.
            if side in ("west", "east"):
                low, high = gap[0], gap[2]
            else:
                low, high = gap[0] - TAP_DISTANCE, gap[2] + TAP_DISTANCE
            first = int(-(-round(gap[1], 3) // ROW_HEIGHT))
            last = int(round(gap[3], 3) // ROW_HEIGHT)
            bare = [row for row in range(first, last)
                    if not any(low - 1e-6 <= x < high for x in taps.get(row, []))]
            if bare:
                untapped.append((name, side, round(size, 2), len(bare)))
    report.check("macro gaps", not untapped,
                 f"{len(untapped)} gaps beside memories with rows that hold no tap cell {untapped[:12]}")

    # routing layers
    setup = open(args.setup).read()
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", setup)
    layers_ok = bool(match) and int(match.group(2)) <= TOP_SIGNAL_LAYER
    report.check("routing layers", layers_ok, f"signal layers {match.group(0) if match else 'not set'}")
    high_signal = [wire for wire in layout["wires"] if int(wire[1][1:]) > TOP_SIGNAL_LAYER
                   and wire[0] not in ("VDD", "VSS")]
    report.check("signal wires", not high_signal, f"{len(high_signal)} signal wires above M{TOP_SIGNAL_LAYER}")

    # scan
    flops = {name for name, cell in components.items() if re.match(r"(DFF|SDF)", cell["master"])}
    plain = sorted(name for name in flops if components[name]["master"].startswith("DFF")
                   and not name.startswith(PLAIN_FLOP_OWNERS))
    report.check("scan flops", not plain, f"{len(flops)} flops, {len(plain)} plain outside the synchronizers {plain[:3]}")
    if args.chains:
        if not os.path.exists(args.chains):
            report.check("scan chains", False, f"{args.chains} missing")
        else:
            chains = {}
            clocks = {}
            current = None
            for line in open(args.chains):
                words = line.split()
                if words and words[0] == "chain":
                    current = int(words[1])
                    chains[current] = []
                    clocks[current] = words[3]
                elif words:
                    chains[current].append(words[0].replace("\\", ""))
            # spare flops are scan cells but stay out of the chains, clocks tied low
            scanned = {name for name in flops if components[name]["master"].startswith("SDF")
                       and not name.startswith("spare")}
            listed = [name for members in chains.values() for name in members]
            report.check("chain count", sorted(chains) == list(range(SCAN_CHAINS)), f"chains {sorted(chains)}")
            report.check("chain cover", set(listed) == scanned and len(listed) == len(scanned),
                         f"{len(listed)} listed, {len(scanned)} scan flops")
            mixed = [chain for chain, clock in clocks.items() if (clock == "axil_clk") != (chain == BUS_CHAIN)]
            report.check("chain clocks", not mixed, f"chains on the wrong clock {mixed}")
            excluded = [name for name in listed if name.startswith(PLAIN_FLOP_OWNERS)]
            report.check("chain members", not excluded, f"synchronizer or spare flops in chains {excluded[:3]}")

            net_of = {}
            for net, terms in layout["nets"].items():
                for term in terms:
                    net_of[term] = net

            # nets reached from a net through buffers and pairs of inverters,
            # as repair inserts them, with the same polarity
            def through_buffers(net):
                reached = {(net, 0)}
                frontier = [(net, 0)]
                while frontier:
                    current, inverted = frontier.pop()
                    for inst, pin in layout["nets"].get(current, ()):
                        if inst == "PIN" or pin != "A":
                            continue
                        master = components[inst]["master"]
                        if master.startswith(("BUF", "HB")):
                            step = (net_of.get((inst, "Y")), inverted)
                        elif master.startswith("INV"):
                            step = (net_of.get((inst, "Y")), 1 - inverted)
                        else:
                            continue
                        if step[0] and step not in reached:
                            reached.add(step)
                            frontier.append(step)
                return {current for current, inverted in reached if not inverted}

            broken = []
            for chain, members in chains.items():
                source = net_of.get(("PIN", f"scan_in[{chain}]"))
                for name in members:
                    if source is None or net_of.get((name, "SI")) not in through_buffers(source):
                        broken.append((chain, name))
                        break
                    source = net_of.get((name, "QN"))
                tail = net_of.get(("PIN", f"scan_out[{chain}]"))
                if source is None or tail not in through_buffers(source):
                    broken.append((chain, "scan_out"))
            report.check("chain links", not broken, f"{len(broken)} broken links {broken[:3]}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} check(s) failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, RuntimeError, ValueError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(2)
