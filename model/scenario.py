#!/usr/bin/env python3
# Stimulus generator for the test cases

import argparse
import os
import sys

# Pin the linear algebra library to one thread, the matrices are small
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capture
import sequences

NUM_ANTENNAS = 4
FULL_SCALE = 32767
LEAD_IN_BEATS = 100
TAIL_BEATS = 16

# Noise alone gives identity metrics of about 3,200 on average and rarely
# above 5,500, and a source under heavy overlap confirms from about 9,000 up.
DETECT_THRESHOLD = 9000
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")


class Source:
    """One vehicle. start is the block start in samples from the first slot start (fractions are fine delays)."""

    def __init__(self, ssid, start, frequency_hz=0.0, power_db=-20.0, taps=1, period=None, channel=None):
        self.ssid = ssid
        self.start = start
        self.frequency_hz = frequency_hz
        self.power_db = power_db
        self.taps = taps
        self.period = period
        self.channel = channel

    def occurrences(self, length):
        if self.period is None:
            return [self.start]
        first = self.start - self.period * int(np.floor((self.start + sequences.BLOCK_LENGTH) / self.period))
        return [start for start in np.arange(first, length, self.period)
                if start + sequences.BLOCK_LENGTH > 0]


class Scenario:
    def __init__(self, name, seed, sources, noise_db=-50.0, windows=1, step=capture.STEP_DEFAULT,
                 search_threshold=49152, detect_threshold=DETECT_THRESHOLD, iteration_limit=24,
                 track_age_limit=16, bursts=(), description=""):
        self.name = name
        self.seed = seed
        self.sources = sources
        self.noise_db = noise_db
        self.windows = windows
        self.step = step
        self.search_threshold = search_threshold
        self.detect_threshold = detect_threshold
        self.iteration_limit = iteration_limit
        self.track_age_limit = track_age_limit
        self.bursts = bursts
        self.description = description


def frequency_code(frequency_hz):
    # Signed 20-bit phase increment per 7.68 Msps sample
    return int(round(frequency_hz / sequences.SAMPLE_RATE * sequences.FREQUENCY_ONE_CYCLE))


def block_waveform(ssid, fraction):
    # Four symbols with prefixes at unit RMS, delayed by a fraction of a sample
    id1, root = sequences.split_ssid(ssid)
    signed_bins = np.arange(sequences.SEQUENCE_LENGTH) - 63
    delay = np.exp(-2j * np.pi * signed_bins * fraction / sequences.FFT_SIZE)
    symbols = []
    for sequence in (sequences.spss_sequence(root), sequences.ssss_sequence(id1, root)):
        body = sequences.time_symbol(sequence * delay) / np.sqrt(sequences.SEQUENCE_LENGTH)
        with_prefix = np.concatenate([body[-sequences.CP_LENGTH:], body])
        symbols += [with_prefix, with_prefix]
    return np.concatenate(symbols)


def random_channel(rng, taps):
    # Exponential delay profile within the prefix, unit power averaged over the antennas
    profile = np.exp(-np.arange(taps) / 2.0)
    channel = (rng.normal(size=(NUM_ANTENNAS, taps)) + 1j * rng.normal(size=(NUM_ANTENNAS, taps)))
    channel *= np.sqrt(profile / 2)
    return channel / np.sqrt(np.sum(np.abs(channel) ** 2) / NUM_ANTENNAS)


def stream_tuser(beats):
    tuser = np.zeros(beats, dtype=bool)
    tuser[LEAD_IN_BEATS::capture.SLOT_SAMPLES] = True
    return tuser


def plan_windows(scenario):
    # Stream long enough for the wanted windows at the nominal beat rate
    beats = LEAD_IN_BEATS + (scenario.windows - 1) * scenario.step * capture.HALF_SLOT_SAMPLES
    beats += capture.WINDOW_SAMPLES + TAIL_BEATS
    tuser = stream_tuser(beats)
    windows = capture.schedule(tuser, step=scenario.step)
    assert len(windows) == scenario.windows
    return beats, tuser, windows


def build(scenario):
    rng = np.random.default_rng(scenario.seed)
    beats, tuser, windows = plan_windows(scenario)
    length = beats - LEAD_IN_BEATS
    signal = np.zeros((NUM_ANTENNAS, beats), dtype=complex)

    # Captured spans only, the rest of the stream stays zero
    active = np.zeros(beats, dtype=bool)
    for window in windows:
        active[window.start_beat:window.start_beat + capture.WINDOW_SAMPLES] = True

    # Place every occurrence of every source
    truth = []
    for number, source in enumerate(scenario.sources):
        if source.channel is None:
            source.channel = random_channel(rng, source.taps)
        amplitude = FULL_SCALE * 10 ** (source.power_db / 20)
        for start in source.occurrences(length):
            block_start = int(np.floor(start))
            waveform = block_waveform(source.ssid, start - block_start)
            n = np.arange(sequences.BLOCK_LENGTH + source.channel.shape[1] - 1)
            rotation = np.exp(2j * np.pi * source.frequency_hz * n / sequences.SAMPLE_RATE)
            for antenna in range(NUM_ANTENNAS):
                received = np.convolve(waveform, source.channel[antenna]) * rotation * amplitude
                first = LEAD_IN_BEATS + block_start
                low = max(first, 0)
                high = min(first + len(received), beats)
                if high > low:
                    signal[antenna, low:high] += received[low - first:high - first]
            truth.append((number, source, block_start, start - block_start))

    # Add interference bursts, independent white noise on each antenna
    for first, burst_length, power_db in scenario.bursts:
        scale = FULL_SCALE * 10 ** (power_db / 20) / np.sqrt(2)
        burst = rng.normal(size=(2, NUM_ANTENNAS, burst_length)) * scale
        span = slice(LEAD_IN_BEATS + first, LEAD_IN_BEATS + first + burst_length)
        signal[:, span] += burst[0] + 1j * burst[1]

    # Add noise and quantize
    noise_scale = FULL_SCALE * 10 ** (scenario.noise_db / 20) / np.sqrt(2)
    noise = rng.normal(size=(2, NUM_ANTENNAS, beats)) * noise_scale
    signal = (signal + noise[0] + 1j * noise[1]) * active
    exact_i = sequences.round_half_away(signal.real)
    exact_q = sequences.round_half_away(signal.imag)
    stream_i = sequences.saturate16(exact_i)
    stream_q = sequences.saturate16(exact_q)
    clipped = int(np.sum(stream_i != exact_i) + np.sum(stream_q != exact_q))

    # Ground truth per window
    rows = []
    for index, window in enumerate(windows):
        window_first = window.start_beat - LEAD_IN_BEATS
        for number, source, block_start, fraction in truth:
            relative = block_start - window_first
            if relative + sequences.BLOCK_LENGTH <= 0 or relative >= capture.WINDOW_SAMPLES:
                continue
            fits = int(0 <= relative <= capture.WINDOW_SAMPLES - sequences.BLOCK_LENGTH)
            channel_power = np.sum(np.abs(source.channel) ** 2) / NUM_ANTENNAS
            rows.append({
                "window": index, "source": number, "ssid": source.ssid, "block_start": relative,
                "fine": int(round(fraction * 256)), "fits": fits,
                "frequency_hz": source.frequency_hz, "frequency": frequency_code(source.frequency_hz),
                "power_db": source.power_db + 10 * np.log10(channel_power),
            })
    return {"beats": beats, "tuser": tuser, "windows": windows, "stream_i": stream_i,
            "stream_q": stream_q, "clipped": clipped, "truth": rows}


def beat_word(stream_i, stream_q, beat):
    word = 0
    for antenna in range(NUM_ANTENNAS):
        word |= sequences.pack_sample(stream_i[antenna, beat], stream_q[antenna, beat]) << (32 * antenna)
    return word


def write_stream(path, stream_i, stream_q):
    # Zero beats are written as a bare 0 to keep the files small
    with open(path, "w") as handle:
        for beat in range(stream_i.shape[1]):
            word = beat_word(stream_i, stream_q, beat)
            handle.write(f"{word:032x}\n" if word else "0\n")


def read_stream(path):
    words = sequences.read_hex(path)
    stream_i = np.zeros((NUM_ANTENNAS, len(words)), dtype=np.int64)
    stream_q = np.zeros_like(stream_i)
    for beat, word in enumerate(words):
        for antenna in range(NUM_ANTENNAS):
            i_value, q_value = sequences.unpack_sample((word >> (32 * antenna)) & 0xFFFFFFFF)
            stream_i[antenna, beat] = i_value
            stream_q[antenna, beat] = q_value
    return stream_i, stream_q


def write_manifest(path, scenario, result, files):
    lines = [f"# {scenario.description}" if scenario.description else "#"]
    lines += [
        f"case {scenario.name}",
        f"seed {scenario.seed}",
        f"beats {result['beats']}",
        f"lead_in_beats {LEAD_IN_BEATS}",
        f"noise_db {scenario.noise_db:.1f}",
        f"clipped_components {result['clipped']}",
        f"capture_step {scenario.step}",
        f"search_threshold {scenario.search_threshold}",
        f"detect_threshold {scenario.detect_threshold}",
        f"iteration_limit {scenario.iteration_limit}",
        f"track_age_limit {scenario.track_age_limit}",
        "# burst first_sample length power_db",
    ]
    lines += [f"burst {first} {length} {power_db:.1f}" for first, length, power_db in scenario.bursts]
    lines += [
        "# file kind name lines",
    ]
    lines += [f"file {kind} {name} {count}" for kind, name, count in files]
    lines.append("# window index start_beat slot half")
    lines += [f"window {index} {window.start_beat} {window.slot} {window.half}"
              for index, window in enumerate(result["windows"])]
    lines.append("# truth window source ssid block_start fine fits frequency frequency_hz power_db")
    for row in result["truth"]:
        lines.append(f"truth {row['window']} {row['source']} {row['ssid']} {row['block_start']} {row['fine']} "
                     f"{row['fits']} {row['frequency']} {row['frequency_hz']:.1f} {row['power_db']:.2f}")
    if "records" in result:
        # Keep the model's summary in comments, it is for reading and not for the bench
        lines.append("# model window iterations confirmed dropped saturations matched repeated unmatched")
        for record in result["records"]:
            lines.append("# model " + " ".join(str(value) for value in model_summary(record, result["truth"])))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_summary(record, truth):
    # Reports against the sources sent, matched on SL-SSID and a block start within 8 samples
    import track
    seen = set()
    matched = repeated = unmatched = 0
    dropped = 0
    for _, _, report in record.iterations:
        if report is None:
            dropped += 1
            continue
        fields = track.decode_report(report)
        hits = [row["source"] for row in truth if row["window"] == record.index and row["fits"]
                and row["ssid"] == fields["ssid"] and abs(row["block_start"] - fields["block_start"]) <= 8]
        if not hits:
            unmatched += 1
        elif hits[0] in seen:
            repeated += 1
        else:
            matched += 1
            seen.add(hits[0])
    iterations = len(record.iterations)
    return (record.index, iterations, iterations - dropped, dropped, int(record.saturation.sum()),
            matched, repeated, unmatched)


def read_manifest(path):
    manifest = {"file": {}, "window": [], "truth": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key, values = fields[0], fields[1:]
            if key == "file":
                manifest["file"][values[0]] = (values[1], int(values[2]))
            elif key == "window":
                manifest["window"].append(tuple(int(value) for value in values[1:]))
            elif key == "truth":
                manifest["truth"].append({
                    "window": int(values[0]), "source": int(values[1]), "ssid": int(values[2]),
                    "block_start": int(values[3]), "fine": int(values[4]), "fits": int(values[5]),
                    "frequency": int(values[6]), "frequency_hz": float(values[7]),
                    "power_db": float(values[8])})
            elif key == "burst":
                manifest.setdefault("burst", []).append((int(values[0]), int(values[1]), float(values[2])))
            elif key == "case":
                manifest[key] = values[0]
            else:
                manifest[key] = float(values[0]) if "." in values[0] else int(values[0])
    return manifest


def write_track(path, words):
    # An entry never written since reset is all x, which the bench does not compare
    with open(path, "w") as handle:
        for word in words:
            handle.write("x" * 16 + "\n" if word is None else f"{word:016x}\n")


def respin_expectations(scenario, result):
    # One model run with rounding in the cancel
    import slsd_model
    settings = slsd_model.Settings(scenario.search_threshold, scenario.detect_threshold, scenario.iteration_limit,
                                   scenario.step, scenario.track_age_limit, rounding=True)
    records, state = slsd_model.run_stream(result["stream_i"], result["stream_q"], result["tuser"], settings,
                                           sequences.template_image(), sequences.waveform_image(),
                                           lambda line: None)
    candidate_words = records[-1].candidate_words if records else []
    return slsd_model.report_words(records), candidate_words, slsd_model.track_words(state["sequencer"].table)


def write_case(scenario, directory, expected=None):
    os.makedirs(directory, exist_ok=True)
    result = build(scenario)
    files = []

    print(f"{scenario.name}: writing {result['beats']} beats, {len(result['windows'])} windows")
    write_stream(os.path.join(directory, "stream.hex"), result["stream_i"], result["stream_q"])
    files.append(("stream", "stream.hex", result["beats"]))
    with open(os.path.join(directory, "tuser.hex"), "w") as handle:
        handle.writelines("1\n" if bit else "0\n" for bit in result["tuser"])
    files.append(("tuser", "tuser.hex", result["beats"]))
    sequences.write_hex(os.path.join(directory, "template.hex"), sequences.template_image())
    files.append(("template", "template.hex", 256))
    sequences.write_hex(os.path.join(directory, "waveform.hex"), sequences.waveform_image())
    files.append(("waveform", "waveform.hex", 256))

    # Expected reports from the reference model, where it runs to the end
    if expected is not None:
        reports = expected(scenario, result)
        if reports is not None:
            sequences.write_hex(os.path.join(directory, "reports.hex"), reports)
            files.append(("reports", "reports.hex", len(reports)))
            sequences.write_hex(os.path.join(directory, "candidates.hex"), result["candidate_words"])
            files.append(("candidates", "candidates.hex", len(result["candidate_words"])))
            write_track(os.path.join(directory, "track.hex"), result["track_words"])
            files.append(("track", "track.hex", len(result["track_words"])))

            # Reports, candidates and track table of the respin, which rounds in the cancel
            respin_reports, respin_candidates, respin_track = respin_expectations(scenario, result)
            sequences.write_hex(os.path.join(directory, "reports_respin.hex"), respin_reports)
            files.append(("reports_respin", "reports_respin.hex", len(respin_reports)))
            sequences.write_hex(os.path.join(directory, "candidates_respin.hex"), respin_candidates)
            files.append(("candidates_respin", "candidates_respin.hex", len(respin_candidates)))
            write_track(os.path.join(directory, "track_respin.hex"), respin_track)
            files.append(("track_respin", "track_respin.hex", len(respin_track)))

    write_manifest(os.path.join(directory, "manifest.txt"), scenario, result, files)
    size = sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
    print(f"{scenario.name}: {size} bytes, {len(result['truth'])} source occurrences, "
          f"{result['clipped']} clipped components")
    return result


# Cases

def spread_starts(rng, count, low=0, high=3000, spacing=60):
    # Block starts at least spacing samples apart so that no two peaks merge
    room = high - low - spacing * (count - 1)
    assert room >= 0
    offsets = np.sort(rng.integers(0, room + 1, size=count))
    return [int(low + offset + spacing * index) for index, offset in enumerate(offsets)]


def distinct_ssids(rng, count):
    return [int(ssid) for ssid in rng.choice(2 * sequences.NUM_ID1, size=count, replace=False)]


def case_workload():
    # Many unsynchronized vehicles in one window. Received powers are spread
    # evenly over 30 dB, which is free-space path loss from about 10 m to
    # 300 m, and are placed at random over the window. Every block fits, two
    # blocks start at least 60 samples apart, the offsets stay inside the
    # search's range of +-56 kHz, and each antenna sees 1 to 4 taps within the
    # cyclic prefix. About six blocks overlap at any sample.
    rng = np.random.default_rng(281)
    count = 24
    ssids = distinct_ssids(rng, count)
    starts = spread_starts(rng, count)
    powers = rng.permutation(np.linspace(-14.0, -44.0, count))
    sources = [Source(ssid, start + rng.random(), rng.uniform(-50e3, 50e3), power, taps=int(rng.integers(1, 5)))
               for ssid, start, power in zip(ssids, starts, powers)]
    return Scenario("workload", 282, sources, noise_db=-52.0,
                    description="24 sources in one window, powers from -14 to -44 dBFS")


def case_second_peak():
    # Second S-PSS peak above the first, mid-window and near the start
    sources = [
        Source(417, 1210.25, 21.0e3, -24.0, channel=np.array([[1.0], [0.8j], [-0.9], [0.7 - 0.7j]])),
        Source(93, 120.5, -33.0e3, -30.0, channel=np.array([[0.9], [-1.0j], [0.8], [-0.6 + 0.6j]])),
    ]

    # Bursts 4 dB under each source over its first S-PSS symbol push that peak below the second
    bursts = [(1210, 274, -28.0), (120, 274, -34.0)]
    return Scenario("second_peak", 202, sources, noise_db=-40.0, bursts=bursts,
                    description="two sources whose second S-PSS peak scores higher than the first")


def case_edges():
    # Sources repeating every slot, cut by either end of one window and whole in the other
    period = capture.SLOT_SAMPLES
    sources = [
        Source(12, 0.0, 5.0e3, -22.0, period=period),
        Source(350, 200.0, -17.0e3, -26.0, period=period),
        Source(501, 1700.0, 38.0e3, -24.0, period=period),
        Source(233, 3000.0, -41.0e3, -20.0, period=period),
        Source(640, 3540.0, 12.0e3, -28.0, period=period),
    ]
    return Scenario("edges", 303, sources, noise_db=-48.0, windows=2, detect_threshold=24000,
                    description="blocks at the window's first and last fitting positions and cut by both ends")


def case_saturation():
    # Two strong overlapping sources, the residual of the first cancel exceeds 16 bits
    sources = [
        Source(77, 800.0, 9.0e3, -5.0, channel=np.array([[1.0], [1.0], [1.0], [1.0]])),
        Source(421, 860.0, -9.0e3, -6.0, channel=np.array([[-1.0], [-1.0j], [1.0j], [-1.0]])),
    ]

    # Two iterations only, because the residue of such strong sources is confirmed again under other identities
    return Scenario("saturation", 404, sources, noise_db=-50.0, iteration_limit=2,
                    description="two near-full-scale sources overlapping, the cancel saturates")


def case_full_track():
    # More distinct sources over five windows than the track table holds
    rng = np.random.default_rng(505)
    windows = 5
    per_window = 15
    step = capture.STEP_MINIMUM
    ssids = distinct_ssids(rng, windows * per_window)
    sources = []
    for window in range(windows):
        origin = window * step * capture.HALF_SLOT_SAMPLES
        starts = spread_starts(rng, per_window, spacing=150)
        powers = rng.permutation(np.linspace(-16.0, -22.0, per_window))
        for number, (start, power) in enumerate(zip(starts, powers)):
            ssid = ssids[window * per_window + number]
            sources.append(Source(ssid, origin + start + rng.random(), rng.uniform(-50e3, 50e3), power))

    # The shortest capture step keeps five windows under 1 MB of stream
    return Scenario("full_track", 506, sources, noise_db=-50.0, windows=windows, step=step,
                    description="75 distinct sources over five windows, 15 a window")


def case_noise_only():
    # Noise alone, nothing may be reported
    return Scenario("noise_only", 606, [], noise_db=-30.0, description="noise only")


def case_weak_unmask():
    # A weak source under a strong one, found only after the strong one is cancelled
    sources = [
        Source(150, 1400.0, -6.0e3, -14.0, taps=3),
        Source(488, 1530.5, 27.0e3, -42.0, taps=2),
    ]
    return Scenario("weak_unmask", 707, sources, noise_db=-55.0, detect_threshold=16000,
                    description="a source 28 dB weaker than an overlapping strong one")


def case_same_lag():
    # Sources sending every slot, with windows three slots apart, so that each
    # comes back at its old lag. The list of confirmed sources is emptied at
    # every window start, or the second window would drop them all as repeats.
    period = capture.SLOT_SAMPLES
    sources = [
        Source(201, 300.0, 14.0e3, -22.0, period=period),
        Source(566, 1500.5, -23.0e3, -25.0, period=period),
        Source(38, 2600.0, 4.0e3, -20.0, period=period),
    ]
    return Scenario("same_lag", 808, sources, noise_db=-48.0, windows=2, step=6,
                    description="sources sending every slot, at the same lags in two windows three slots apart")


CASES = {
    "workload": case_workload,
    "second_peak": case_second_peak,
    "edges": case_edges,
    "saturation": case_saturation,
    "full_track": case_full_track,
    "noise_only": case_noise_only,
    "weak_unmask": case_weak_unmask,
    "same_lag": case_same_lag,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases")
    parser.add_argument("--all", action="store_true", help="every case")
    parser.add_argument("--case", action="append", default=[], choices=sorted(CASES))
    parser.add_argument("--output", default=CASES_DIRECTORY, help="parent directory of the case folders")
    parser.add_argument("--no-model", action="store_true", help="write no expected reports")
    parser.add_argument("--check", action="store_true",
                        help="rebuild the cases in a scratch folder and compare them with the stored ones")
    arguments = parser.parse_args()
    names = sorted(CASES) if arguments.all else arguments.case
    if not names:
        parser.error("give --all or --case")

    expected = None
    if not arguments.no_model:
        import slsd_model
        expected = slsd_model.expected_reports

    if not arguments.check:
        for name in names:
            write_case(CASES[name](), os.path.join(arguments.output, name), expected)
        return 0

    # Compare fresh builds with the stored files, byte for byte
    import filecmp
    import tempfile
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            fresh = os.path.join(scratch, name)
            stored = os.path.join(arguments.output, name)
            write_case(CASES[name](), fresh, expected)
            fresh_files = sorted(os.listdir(fresh))
            stored_files = sorted(os.listdir(stored)) if os.path.isdir(stored) else []
            same = fresh_files == stored_files and all(
                filecmp.cmp(os.path.join(fresh, file), os.path.join(stored, file), shallow=False)
                for file in fresh_files)
            print(f"{name}: {'up to date' if same else 'STALE'}")
            if not same:
                stale.append(name)
    print(f"{len(stale)} of {len(names)} cases stale" if stale else f"all {len(names)} cases up to date")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
