#!/usr/bin/env python3
# Model unit checks

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cancel
import capture
import det
import scenario
import search
import sequences

failures = []


def check(name, condition):
    print(f"{'pass' if condition else 'FAIL'}: {name}")
    if not condition:
        failures.append(name)


def test_sequences():
    check("S-PSS roots differ and are +-1",
          all(set(sequences.spss_sequence(root)) == {-1, 1} for root in (0, 1))
          and not np.array_equal(sequences.spss_sequence(0), sequences.spss_sequence(1)))
    table = np.array([sequences.ssss_sequence(id1, root) for root in (0, 1) for id1 in range(336)])
    check("672 distinct S-SSS sequences", len({row.tobytes() for row in table}) == 672)
    check("S-SSS cross-correlation at most 17 of 127", np.max(np.abs(table @ table.T - 127 * np.eye(672))) <= 17)
    spectrum = np.fft.fft(sequences.spss_symbol(1))
    check("S-PSS symbol holds the sequence on bins (n - 63) mod 256",
          np.allclose(spectrum[sequences.subcarrier_bins()] / 256, sequences.spss_sequence(1))
          and np.allclose(np.delete(spectrum, sequences.subcarrier_bins()), 0))


def test_images():
    waveform = sequences.waveform_image()
    (i0, i1), (q0, q1) = sequences.unpack_word(waveform[128 + 3])
    i_values, q_values = sequences.waveform_samples(1)
    check("waveform word 131 holds root 1 samples 6 and 7",
          (i0, i1, q0, q1) == (i_values[6], i_values[7], q_values[6], q_values[7]))
    template_i, template_q = sequences.decode_template_image(sequences.template_image())
    values_i, values_q = sequences.template_values(21)
    check("template image decodes to the quantized values",
          np.array_equal(template_i[21], values_i) and np.array_equal(template_q[21], values_q))
    check("template values are -3, -1, 1, 3", set(np.unique(template_i)) | set(np.unique(template_q)) == {-3, -1, 1, 3})


def test_decimation():
    samples_i = np.array([[5, -5, -3, 1, 0, 0, 100, -101]])
    samples_q = np.array([[-1, 0, 2, 2, -7, 6, 0, 0]])
    window_i, window_q = search.decimate(samples_i, samples_q)
    check("decimation takes the pair sum's sign, zero as +1",
          window_i.tolist() == [[1, -1, 1, -1]] and window_q.tolist() == [[-1, 1, -1, 1]])


def test_scores():
    rng = np.random.default_rng(3)
    window_i = rng.choice([-1, 1], size=(4, 2048))
    window_q = rng.choice([-1, 1], size=(4, 2048))
    template_i, template_q = sequences.decode_template_image(sequences.template_image())
    table = search.scores(window_i, window_q, template_i, template_q)
    h, p = 5, 2000
    index = (p + np.arange(128)) % 2048
    total = 0
    for antenna in range(4):
        w = window_i[antenna, index] + 1j * window_q[antenna, index]
        t = template_i[h] + 1j * template_q[h]
        total += abs(np.sum(w * np.conj(t))) ** 2
    check("score at a wrapped lag equals the direct sum", table[h, p] == int(round(total)))
    check("every score is a multiple of 4", np.all(table % 4 == 0))


def test_candidate_list():
    candidates = search.CandidateList()
    results = [candidates.insert(search.Candidate(lag, 0, 0, score)) for lag, score in
               [(100, 50), (102, 40), (101, 60), (104, 70), (103, 80)]]
    check("a neighbour within two lags is replaced only by a greater score, the lowest index first",
          results == ["added", "dropped", "replaced", "added", "replaced"]
          and [(entry.lag, entry.score) for entry in candidates.entries()] == [(103, 80), (104, 70)])

    candidates = search.CandidateList()
    for index in range(32):
        candidates.insert(search.Candidate(10 * index, 1, 0, 1000 + (index % 4)))
    check("a full bank drops a peak that is not strictly greater than the weakest",
          candidates.insert(search.Candidate(5000, 1, 0, 1000)) == "dropped")
    check("a full bank evicts the weakest entry of lowest index",
          candidates.insert(search.Candidate(5000, 1, 0, 1001)) == "evicted"
          and candidates.banks[1][0].lag == 5000 and candidates.banks[1][4].lag == 40)

    candidates = search.CandidateList()
    for lag, root, score in [(500, 1, 90), (300, 0, 90), (200, 0, 90), (700, 1, 95)]:
        candidates.insert(search.Candidate(lag, root, 0, score))
    order = [(entry.root, entry.lag) for entry in iter(candidates.pop, None)]
    check("pop by score, then root 0, then lower lag", order == [(1, 700), (0, 200), (0, 300), (1, 500)])


def test_sweep():
    table = np.zeros((32, 2048), dtype=np.int64)
    table[3, 1930] = 10 ** 6
    table[3, 1920] = 500
    table[4, 37] = 900
    table[4, 40] = 900
    candidates = search.CandidateList()
    search.full_search(candidates, table, 100)
    check("masked lags are never candidates and a tie keeps the lower lag",
          sorted((entry.lag, entry.score) for entry in candidates.entries()) == [(37, 900), (1920, 500)])
    removed = search.span_search(candidates, table, 100, 38, 60)
    check("a span search clips its first segment at the span",
          removed == 0 and sorted(entry.lag for entry in candidates.entries()) == [37, 40, 1920])
    removed = search.span_search(candidates, table, 100, 0, 1919)
    check("a span search deletes the candidates inside the span",
          removed == 2 and sorted(entry.lag for entry in candidates.entries()) == [37, 1920])


def test_cancel():
    residual_i = np.zeros((4, 4096), dtype=np.int64)
    residual_q = np.zeros_like(residual_i)
    residual_i[0, 1000] = 32000
    recon_i = np.zeros((4, 512), dtype=np.int64)
    recon_q = np.zeros_like(recon_i)
    recon_i[0, 256 - 18] = -5000
    recon_i[1, 10] = 3
    new_i, new_q, saturated = cancel.cancel(residual_i, residual_q, recon_i, recon_q, 1000, 0)
    check("prefix sample comes from the symbol's end and saturates on lane 0",
          new_i[0, 1000] == 32767 and saturated[0] == 1 and saturated.sum() == 1)
    check("both S-PSS symbols subtract the truncated sample",
          new_i[1, 1028] == -2 and new_i[1, 1302] == -2 and np.count_nonzero(new_i[1]) == 2)
    block_i = np.zeros(1096, dtype=np.int64)
    block_i[1] = 1000
    rotated_i, rotated_q = cancel.rotate(block_i, np.zeros_like(block_i), 1 << 18)
    check("a quarter turn a sample moves I into Q, truncated", rotated_i[1] == 0 and rotated_q[1] == 999)
    rounded_i, rounded_q = cancel.rotate(block_i, np.zeros_like(block_i), 1 << 18, rounding=True)
    check("rounding adds half a step before the shift", rounded_q[1] == 1000)


def test_schedule():
    tuser = np.zeros(20000, dtype=bool)
    tuser[100::3840] = True
    windows = capture.schedule(tuser, step=7)
    check("windows start at the first slot start, then 7 half-slots later",
          [(window.start_beat, window.slot, window.half) for window in windows] == [(100, 0, 0), (13540, 3, 1)])
    check("a step below 5 acts as 5",
          [window.start_beat for window in capture.schedule(tuser, step=2)] == [100, 9700])


def test_history():
    history = det.History()
    history.add(150, 700)
    check("the same SL-SSID two symbols away is a repeat",
          history.repeats(150, 700 + det.REPEAT_LAGS) and history.repeats(150, 700 - det.REPEAT_LAGS))
    check("another SL-SSID or a farther lag is no repeat",
          not history.repeats(151, 700) and not history.repeats(150, 701 + det.REPEAT_LAGS))
    for ssid in range(det.HISTORY_DEPTH):
        history.add(ssid, 0)
    check("the history keeps only the newest 24 sources", not history.repeats(150, 700) and history.repeats(1, 0))


def test_noise_metric():
    # Identity metrics of noise alone at random candidates stay clear of the default threshold
    rng = np.random.default_rng(11)
    waveform = sequences.waveform_image()
    metrics = []
    for _ in range(40):
        residual_i = np.round(rng.normal(size=(4, 4096)) * 300).astype(np.int64)
        residual_q = np.round(rng.normal(size=(4, 4096)) * 300).astype(np.int64)
        lag = int(rng.integers(137, 1600))
        result = det.detect(residual_i, residual_q, lag, int(rng.integers(0, 2)), int(rng.integers(0, 16)),
                            1 << 30, waveform)
        metrics.append(result.metric)
    print(f"  noise metrics: mean {np.mean(metrics):.0f}, largest {max(metrics)}")
    check("noise alone stays under two thirds of the default detect threshold",
          3 * max(metrics) < 2 * scenario.DETECT_THRESHOLD)


def main():
    for test in (test_sequences, test_images, test_decimation, test_scores, test_candidate_list,
                 test_sweep, test_cancel, test_schedule, test_history, test_noise_metric):
        print(f"running {test.__name__}")
        test()
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
