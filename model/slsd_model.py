#!/usr/bin/env python3
# Reference model of the detector block

import argparse
import os
import sys

# Pin the linear algebra library to one thread, the matrices are small
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cancel
import capture
import search
import sequences
import track

try:
    import det
except ImportError:
    det = None

ENGINES_DEFAULT = 6


class Settings:
    def __init__(self, search_threshold, detect_threshold, iteration_limit=24, capture_step=7,
                 track_age_limit=16, rounding=False):
        self.search_threshold = search_threshold
        self.detect_threshold = detect_threshold
        self.iteration_limit = iteration_limit
        self.capture_step = capture_step
        self.track_age_limit = track_age_limit
        self.rounding = rounding


class WindowRecord:
    def __init__(self, index, window):
        self.index = index
        self.window = window
        self.full_candidates = 0
        self.iterations = []
        self.reports = []
        self.saturation = np.zeros(cancel.NUM_LANES, dtype=np.int64)
        self.candidate_words = []


def run_window(state, settings, record, residual_i, residual_q, template_words, waveform_words, log):
    window = record.window
    sequencer = state["sequencer"]
    candidates = search.CandidateList()

    # Full search
    score_table = search.window_scores(residual_i, residual_q, template_words)
    search.full_search(candidates, score_table, settings.search_threshold)
    record.full_candidates = len(candidates)
    log(f"window {record.index}: slot {window.slot} half {window.half}, "
        f"{record.full_candidates} candidates after the full search")

    # Iterations
    sequencer.begin_window(window.slot, window.half, settings.iteration_limit, settings.track_age_limit)
    while sequencer.iterations_left() > 0:
        candidate = candidates.pop()
        if candidate is None:
            break
        result = det.detect(residual_i, residual_q, candidate.lag, candidate.root, candidate.offset,
                            settings.detect_threshold, waveform_words, state["history"])
        report = sequencer.detection(result.confirmed, result.fits, result.id1, candidate.root,
                                     result.block_start, result.timing_fine, result.frequency, result.power)
        line = (f"  iteration {sequencer.iterations}: lag {candidate.lag} root {candidate.root} "
                f"offset {candidate.offset} score {candidate.score} metric {result.metric}")
        if report is None:
            record.iterations.append((candidate, result, None))
            log(line + f" dropped (confirmed {result.confirmed}, fits {result.fits}"
                f"{', repeat' if result.repeat else ''})")
            continue

        # Cancel and re-search the span
        record.reports.append(report)
        recon_i, recon_q = cancel.recon_from_words(result.recon)
        residual_i, residual_q, saturated = cancel.cancel(residual_i, residual_q, recon_i, recon_q,
                                                          result.block_start, result.frequency,
                                                          settings.rounding)
        record.saturation += saturated
        first, last = track.research_span(result.block_start)
        score_table = search.window_scores(residual_i, residual_q, template_words)
        search.span_search(candidates, score_table, settings.search_threshold, first, last)
        record.iterations.append((candidate, result, report))
        fields = track.decode_report(report)
        log(line + f" ssid {fields['ssid']} block_start {fields['block_start']} fine {fields['timing_fine']} "
            f"frequency {fields['frequency']} power {fields['power_code']} track {fields['index']}"
            f"{' new' if fields['new'] else ''}{' untracked' if fields['kind'] == 'untracked' else ''}"
            f"{f' saturated {int(saturated.sum())}' if saturated.any() else ''}")

    # Closing report
    closing = sequencer.close()
    record.reports.append(closing)
    record.candidate_words = candidates.memory_words()
    fields = track.decode_report(closing)
    log(f"window {record.index}: confirmed {fields['confirmed']}, iterations {fields['iterations']}, "
        f"dropped {fields['dropped']}, cancel saturations {int(record.saturation.sum())}, "
        f"candidates left {len(candidates)}")
    return record


def run_stream(stream_i, stream_q, tuser, settings, template_words, waveform_words, log=print):
    if det is None:
        raise RuntimeError("the detector model (det.py) is missing, so the model stops after the full search")
    state = {"sequencer": track.Sequencer(), "history": det.History()}
    records = []
    for index, window in enumerate(capture.schedule(tuser, step=settings.capture_step)):
        residual_i, residual_q = capture.capture(stream_i, stream_q, window)
        state["history"] = det.History()
        record = WindowRecord(index, window)
        records.append(run_window(state, settings, record, residual_i, residual_q,
                                  template_words, waveform_words, log))
    return records, state


def report_words(records):
    return [word for record in records for word in record.reports]


def print_figures(records, engines, log=print):
    # Only the search figure follows from the model, the cycle figures come from the bench
    log(f"FIGURE engines {engines}")
    log(f"FIGURE search_issue_cycles {search.issue_cycles(engines)}")
    log(f"windows {len(records)}")
    log(f"confirmed sources {sum(len(record.reports) - 1 for record in records)}")
    log(f"most iterations in a window {max((len(record.iterations) for record in records), default=0)}")
    log(f"cancel saturations {sum(int(record.saturation.sum()) for record in records)}")


def expected_reports(scenario, result, log=None, rounding=False):
    # Called by the stimulus generator with a freshly built case
    if det is None:
        print(f"{scenario.name}: no detector model, no expected reports written")
        return None
    settings = Settings(scenario.search_threshold, scenario.detect_threshold, scenario.iteration_limit,
                        scenario.step, scenario.track_age_limit, rounding)
    if rounding:
        records, _ = run_stream(result["stream_i"], result["stream_q"], result["tuser"], settings,
                                sequences.template_image(), sequences.waveform_image(),
                                log or (lambda line: None))
        return report_words(records)
    records, state = run_stream(result["stream_i"], result["stream_q"], result["tuser"], settings,
                            sequences.template_image(), sequences.waveform_image(),
                            log or (lambda line: None))
    result["records"] = records
    result["candidate_words"] = records[-1].candidate_words if records else []
    result["track_words"] = track_words(state["sequencer"].table)
    return report_words(records)


def track_words(table):
    # Three memories of 64 words, None for an entry never written
    return [table.word(memory, index) for memory in range(3) for index in range(track.NUM_SOURCES)]


def load_case(directory):
    import scenario
    manifest = scenario.read_manifest(os.path.join(directory, "manifest.txt"))
    files = {kind: os.path.join(directory, name) for kind, (name, _) in manifest["file"].items()}
    stream_i, stream_q = scenario.read_stream(files["stream"])
    with open(files["tuser"]) as handle:
        tuser = np.array([int(line) for line in handle if line.strip()], dtype=bool)
    template_words = sequences.read_hex(files["template"])
    waveform_words = sequences.read_hex(files["waveform"])
    expected = {}
    for kind in ("reports", "candidates", "track"):
        if kind in files:
            with open(files[kind]) as handle:
                expected[kind] = [None if "x" in line else int(line, 16) for line in handle if line.strip()]
    return manifest, stream_i, stream_q, tuser, template_words, waveform_words, expected


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case")
    parser.add_argument("case", help="case directory holding manifest.txt")
    parser.add_argument("--engines", type=int, default=ENGINES_DEFAULT)
    parser.add_argument("--rounding", action="store_true", help="round in the cancel, as the respin does")
    parser.add_argument("--check", action="store_true", help="compare with the case's expected reports")
    arguments = parser.parse_args()

    print(f"loading {arguments.case}")
    manifest, stream_i, stream_q, tuser, template_words, waveform_words, expected = load_case(arguments.case)
    settings = Settings(manifest["search_threshold"], manifest["detect_threshold"], manifest["iteration_limit"],
                        manifest["capture_step"], manifest["track_age_limit"], arguments.rounding)
    records, state = run_stream(stream_i, stream_q, tuser, settings, template_words, waveform_words)
    for record in records:
        for word in record.reports:
            print(f"report {record.index} {word:016x}")
    print_figures(records, arguments.engines)

    if arguments.check:
        computed = {
            "reports": report_words(records),
            "candidates": records[-1].candidate_words if records else [],
            "track": track_words(state["sequencer"].table),
        }
        failed = 0
        for kind, words in computed.items():
            if kind not in expected:
                print(f"FAIL: the case has no expected {kind}")
                failed += 1
                continue
            wanted = expected[kind]
            differences = [n for n, (got, want) in enumerate(zip(words, wanted)) if got != want]
            if len(words) != len(wanted) or differences:
                first = differences[0] if differences else min(len(words), len(wanted))
                print(f"FAIL: {kind}, {len(words)} words against {len(wanted)} expected, first difference at {first}")
                failed += 1
            else:
                print(f"PASS: {kind}, {len(words)} words as expected")
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
