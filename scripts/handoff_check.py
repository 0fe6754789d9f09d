#!/usr/bin/env python3
"""Read-back check of the hand-off views"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import threading
import time

import klayout.db

# Abstract and flat timing come from the same netlist, parasitics and SDC, so
# what is left between them is the model's table interpolation over slew and
# load (eight points an axis) and the driver's slew into it, a few ps. 5 ps
# holds that and stays well inside the 25 ps setup uncertainty.
TOLERANCE_PS = 5.0

# A flat run of the block with its parasitics peaks at about 2.6 GB. It is
# stopped above this limit, since the machine is shared.
MEMORY_LIMIT_KB = 8 * 1024 * 1024

GROUPS = ("stream_in", "stream_out", "report_out", "report_in", "axil_in", "axil_out")
FIGURES = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
SOURCES = ("rtl", "netlist", "lef", "liberty_slow", "liberty_fast")


def say(text):
    print(f"handoff-check: {text}", flush=True)


def run(command, log_path, environment, watch_memory=False):
    """Run a tool, keep its output in a log and echo its progress lines."""
    peak = [0]
    stopped = [False]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env={**os.environ, **environment})

        # watch the tool's memory
        def watch():
            status = f"/proc/{process.pid}/status"
            while process.poll() is None:
                try:
                    with open(status) as text:
                        for line in text:
                            if line.startswith("VmRSS:"):
                                peak[0] = max(peak[0], int(line.split()[1]))
                except OSError:
                    break
                if peak[0] > MEMORY_LIMIT_KB:
                    stopped[0] = True
                    process.kill()
                    break
                time.sleep(5)

        if watch_memory:
            threading.Thread(target=watch, daemon=True).start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("handoff-check:") or line.startswith("Error"):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    if stopped[0]:
        return f"stopped above {MEMORY_LIMIT_KB // 1048576} GB"
    if watch_memory:
        say(f"peak memory {peak[0] / 1048576:.1f} GB")
    return None if status == 0 else f"exit status {status}, see {log_path}"


def read_results(path):
    """Lines of a step's results, or None when the step did not finish."""
    try:
        with open(path) as text:
            lines = [line.split() for line in text if line.strip()]
    except OSError:
        return None
    if not lines or lines[-1] != ["done"]:
        return None
    return lines[:-1]


def rtl_ports(top, rtl_files, model_files, out_dir):
    """Bit names and directions of the RTL top, elaborated by Yosys."""
    json_path = os.path.join(out_dir, "rtl_ports.json")
    # Only the top is elaborated, so every other module is a black box.
    others = [os.path.splitext(os.path.basename(path))[0] for path in rtl_files]
    others = [name for name in others if name not in (top, f"{top}_pkg")]
    script = " ".join(["read_slang", "--allow-use-before-declare", "--top", top]
                      + [f"--blackboxed-module {name}" for name in others] + rtl_files + model_files)
    error = run(["yosys", "-q", "-p", f"{script}; write_json {json_path}"],
                os.path.join(out_dir, "rtl_ports.log"), {})
    if error:
        return None, f"Yosys failed on the RTL ({error})"
    with open(json_path) as text:
        module = json.load(text)["modules"].get(top)
    if module is None:
        return None, f"the RTL has no module {top}"
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            ports[f"{name}[{offset + index}]"] = port["direction"]
    return ports, None


def gds_extent(path, top):
    """Box of the top cell and of each of its layers in database units, and the unit in um."""
    layout = klayout.db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        return None, {}, layout.dbu
    cell = layout.cell(top)
    layers = {}
    box = klayout.db.Box()
    # Texts are left out, since a label is a point that draws nothing (one of
    # the kit's cells puts its VSS label below its own outline).
    for index in layout.layer_indexes():
        shapes = klayout.db.Shapes.SPolygons | klayout.db.Shapes.SBoxes | klayout.db.Shapes.SPaths
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = shapes
        layer_box = klayout.db.Region(iterator).bbox()
        if not layer_box.empty():
            info = layout.get_info(index)
            layers[f"{info.layer}/{info.datatype}"] = (layer_box.left, layer_box.bottom, layer_box.right, layer_box.top)
            box += layer_box
    return (box.left, box.bottom, box.right, box.top), layers, layout.dbu


def compare_ports(found):
    """Differences of every port list against the RTL's."""
    problems = []
    reference = found["rtl"]
    for source in SOURCES[1:]:
        ports = found.get(source)
        if ports is None:
            problems.append(f"no port list from {source}")
            continue
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
        for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
            if names:
                problems.append(f"{source}: {len(names)} {label} against the RTL: {' '.join(names[:6])}")
    return problems


def check_revision(revision, args, rtl, environment):
    views = os.path.join(args.views, revision)
    out_dir = os.path.join(args.out, revision)
    os.makedirs(out_dir, exist_ok=True)
    items = {}
    common = {"HANDOFF_DIR": views, "CHECK_DIR": out_dir, **environment}
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_check.tcl")

    # LEF abstract
    say(f"{revision}: LEF abstract")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", tcl],
        os.path.join(out_dir, "lef.log"), {**common, "CHECK_STEP": "lef"})

    # flat timing, one corner at a time
    # A flat run is kept under the digest of its inputs and taken again for
    # views with the same netlist, parasitics and constraints.
    digest = hashlib.sha256()
    for path in [os.path.join(views, f"{args.top}{suffix}") for suffix in (".v", ".spef", "_func.sdc")] + [tcl]:
        try:
            with open(path, "rb") as data:
                for block in iter(lambda: data.read(1 << 22), b""):
                    digest.update(block)
        except OSError as error:
            say(f"{revision}: {error}")
    for corner in ("slow", "fast"):
        result = os.path.join(out_dir, f"flat_{corner}.txt")
        kept = os.path.join(args.flat_cache, f"{digest.hexdigest()[:16]}_{corner}.txt")
        if read_results(kept) is not None:
            say(f"{revision}: flat timing at the {corner} corner from {kept}, same netlist, parasitics and SDC")
            shutil.copyfile(kept, result)
            continue
        say(f"{revision}: flat timing at the {corner} corner")
        error = run(["nice", "-n", "10", "sta", "-no_init", "-no_splash", "-threads", "2", "-exit", tcl],
                    os.path.join(out_dir, f"flat_{corner}.log"),
                    {**common, "CHECK_STEP": "flat", "CHECK_CORNER": corner}, watch_memory=True)
        if error:
            say(f"{revision}: flat {corner} {error}")
        elif read_results(result) is not None:
            os.makedirs(args.flat_cache, exist_ok=True)
            shutil.copyfile(result, kept)

    # models at a top level, on the flat run's reference registers
    for corner in ("slow", "fast"):
        flat = read_results(os.path.join(out_dir, f"flat_{corner}.txt")) or []
        reference = {line[1]: line[2:4] + line[5:6] for line in flat if line[0] == "reference"}
        if set(reference) != {"clk", "axil_clk"}:
            say(f"{revision}: no reference registers from the flat run at the {corner} corner, "
                "so its model is not timed at the top")
            continue
        say(f"{revision}: {corner} model at a top level")
        run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", tcl],
            os.path.join(out_dir, f"abstract_{corner}.log"),
            {**common, "CHECK_STEP": "abstract", "CHECK_CORNER": corner,
             "CHECK_REFERENCE": " ".join(f"{clock} {' '.join(reference[clock])}" for clock in ("clk", "axil_clk"))})

    results = {}
    for step in ("abstract_slow", "abstract_fast", "lef", "flat_slow", "flat_fast"):
        results[step] = read_results(os.path.join(out_dir, f"{step}.txt"))
    unfinished = [step for step, lines in results.items() if lines is None]
    lines = [line for step_lines in results.values() if step_lines for line in step_lines]
    tool_failures = [" ".join(line[1:]) for line in lines if line[0] == "check"]

    # ports
    found = {"rtl": rtl}
    for line in lines:
        if line[0] == "port":
            found.setdefault(line[1], {})[line[2]] = line[3]
    problems = compare_ports(found) if rtl is not None else ["no RTL port list"]
    shapeless = [line[1] for line in lines if line[0] == "shapes" and int(line[2]) < 1]
    if shapeless:
        problems.append(f"LEF pins without a shape: {' '.join(shapeless[:6])}")
    if not any(line[0] == "shapes" for line in lines):
        problems.append("no LEF pin shapes")
    if problems:
        items["ports"] = (False, problems)
    else:
        items["ports"] = (True, [f"{len(rtl)} ports alike in the RTL, netlist, LEF and both Liberty files, "
                                 "each LEF pin with a shape"])

    # outline
    size = [line for line in lines if line[0] == "size"]
    gds = os.path.join(views, f"{args.top}.gds")
    say(f"{revision}: GDS extent of {args.top}")
    try:
        box, layers, gds_unit = gds_extent(gds, args.top)
    except RuntimeError as error:
        box, layers, gds_unit = None, {}, None
        say(f"{revision}: {error}")
    if not size or box is None:
        items["outline"] = (False, ["no LEF SIZE" if not size else f"no top cell {args.top} in {gds}"])
    else:
        width, height, lef_units = int(size[0][1]), int(size[0][2]), int(size[0][3])
        scale = 1 / (lef_units * gds_unit)
        expected = (0, 0, round(width * scale), round(height * scale))
        exact = abs(width * scale - expected[2]) < 1e-6 and abs(height * scale - expected[3]) < 1e-6
        text = [f"LEF SIZE {width / lef_units} BY {height / lef_units} um is the box {' '.join(map(str, expected))}, "
                f"GDS top cell {' '.join(map(str, box))}, in units of {gds_unit * 1000:g} nm"]
        # layers that stand out of the LEF box
        for layer, (left, bottom, right, top) in sorted(layers.items()):
            out = {"west": -left, "south": -bottom, "east": right - expected[2], "north": top - expected[3]}
            out = {side: value for side, value in out.items() if value > 0}
            if out:
                text.append(f"layer {layer} out of the LEF box by "
                            + ", ".join(f"{value * gds_unit * 1000:g} nm {side}" for side, value in out.items()))
        items["outline"] = (exact and tuple(box) == expected, text)

    # checks, arcs and constrained ports of the models at the top
    unloaded = {line[1] for line in lines if line[0] == "unloaded"}
    problems = []
    held, unread = set(), set()
    for line in lines:
        if line[0] != "noarc":
            continue
        library, name, reason = line[1], line[2], line[3]
        if reason.startswith("case_"):
            held.add(name)
        elif name in unloaded:
            unread.add(name)
        else:
            problems.append(f"{library}: {name} has no timing check or arc")
    for line in lines:
        if line[0] == "unconstrained":
            open_ports = [name for name in line[3:] if name not in held | unread]
            if open_ports:
                problems.append(f"{line[2]}: {len(open_ports)} ports without a constrained path at the top: "
                                f"{' '.join(open_ports[:6])}")
    problems += tool_failures
    if not results["flat_slow"]:
        problems.append("no flat netlist to confirm the inputs that nothing reads")
    slacks = {}
    for line in lines:
        if line[0] == "slack":
            slacks[(line[1], line[2], line[3], line[4])] = float(line[5])
    missing = [f"{corner} {delay} {group}" for corner, delay in FIGURES for group in GROUPS
               if ("abstract", corner, delay, group) not in slacks]
    if missing:
        problems.append(f"no figure at the top for {', '.join(missing)}")
    notes = [f"every port has a check or an arc and a constrained path, except {' '.join(sorted(held))} "
             f"(held by case analysis) and {' '.join(sorted(unread))} (read by nothing in the netlist)"]
    items["abstract"] = (not problems, problems or notes)

    # abstract against flat
    problems, rows = [], []
    for corner, delay in FIGURES:
        for group in GROUPS:
            abstract = slacks.get(("abstract", corner, delay, group))
            flat = slacks.get(("flat", corner, delay, group))
            if abstract is None or flat is None:
                problems.append(f"{corner} {delay} {group} has no {'abstract' if abstract is None else 'flat'} figure")
                continue
            difference = abstract - flat
            over = abs(difference) > TOLERANCE_PS
            rows.append(f"{corner:4} {delay:5} {group:10} abstract {abstract:8.2f}  flat {flat:8.2f}  "
                        f"difference {difference:+8.2f} ps{'  over' if over else ''}")
            if over:
                problems.append(f"{corner} {delay} {group}")
    if problems:
        rows.append(f"over {TOLERANCE_PS:.0f} ps or missing: {', '.join(problems)}")
    for corner in ("slow", "fast"):
        for line in results[f"flat_{corner}"] or []:
            if line[0] == "reference":
                rows.append(f"{corner} budgets of {line[1]} from {line[4]}, early {line[2]} ps, late {line[3]} ps")
    items["agreement"] = (not problems, rows)

    items["steps"] = (not unfinished, [f"did not finish: {' '.join(unfinished)}"] if unfinished
                      else ["abstract, LEF and both flat runs finished"])
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder with a folder for each revision")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="slsd")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models the RTL instantiates")
    parser.add_argument("--revisions", nargs="+", default=["base", "respin"])
    parser.add_argument("--flat-cache", required=True, help="folder of flat results kept by the digest of their inputs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    say(f"RTL ports of {args.top}")
    rtl, error = rtl_ports(args.top, args.rtl, args.models, args.out)
    if error:
        say(error)

    summaries = []
    for revision in args.revisions:
        items = check_revision(revision, args, rtl, {"PLATFORM_DIR": args.platform})
        for name, (passed, text) in items.items():
            say(f"{revision}: {name} {'pass' if passed else 'FAIL'}")
            for line in text:
                print(f"    {line}", flush=True)
        failed = [name for name, (passed, _) in items.items() if not passed]
        summaries.append(f"handoff-check: {revision} {'PASS' if not failed else 'FAIL'}, "
                         f"{len(items) - len(failed)} of {len(items)} items pass"
                         + (f" ({', '.join(failed)} fail)" if failed else ""))

    for line in summaries:
        print(line)
    return 0 if all(" PASS," in line for line in summaries) else 1


if __name__ == "__main__":
    sys.exit(main())
