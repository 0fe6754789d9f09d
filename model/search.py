# Search array, peak finder and candidate list

import numpy as np

import sequences

NUM_WORDS = 2048
NUM_LAGS = 2048
LAG_LAST_VALID = 1920
SEGMENT_LENGTH = 16
ENTRIES_PER_ROOT = 32
SCORE_MAX = (1 << 23) - 1


def decimate(samples_i, samples_q):
    # Sign of each word's pair sum, +1 for a zero sum
    sum_i = samples_i[..., 0::2] + samples_i[..., 1::2]
    sum_q = samples_q[..., 0::2] + samples_q[..., 1::2]
    window_i = np.where(sum_i < 0, -1, 1).astype(np.int64)
    window_q = np.where(sum_q < 0, -1, 1).astype(np.int64)
    return window_i, window_q


def correlations(window_i, window_q, template_i, template_q):
    # Re and Im per antenna, hypothesis and lag: shape (antennas, 32, 2048)
    lags = np.arange(NUM_LAGS)
    taps = np.arange(sequences.TEMPLATE_LENGTH)
    index = (lags[:, None] + taps[None, :]) % NUM_WORDS
    ti = template_i.T.astype(float)
    tq = template_q.T.astype(float)
    real = []
    imag = []
    for antenna in range(window_i.shape[0]):
        wi = window_i[antenna][index].astype(float)
        wq = window_q[antenna][index].astype(float)
        real.append((wi @ ti + wq @ tq).T)
        imag.append((wq @ ti - wi @ tq).T)
    real = np.rint(np.array(real)).astype(np.int64)
    imag = np.rint(np.array(imag)).astype(np.int64)
    return real, imag


def scores(window_i, window_q, template_i, template_q):
    real, imag = correlations(window_i, window_q, template_i, template_q)
    total = (real ** 2 + imag ** 2).sum(axis=0)
    assert total.max() <= SCORE_MAX
    return total


def window_scores(samples_i, samples_q, template_words):
    template_i, template_q = sequences.decode_template_image(template_words)
    window_i, window_q = decimate(samples_i, samples_q)
    return scores(window_i, window_q, template_i, template_q)


def issue_cycles(engines):
    return -(-sequences.NUM_HYPOTHESES * NUM_LAGS // engines)


class Candidate:
    def __init__(self, lag, root, offset, score, flags=0):
        self.lag = lag
        self.root = root
        self.offset = offset
        self.score = score
        self.flags = flags

    @property
    def hypothesis(self):
        return self.root * sequences.NUM_OFFSETS + self.offset

    def word(self):
        return (self.lag << 35) | (self.root << 34) | (self.offset << 30) | (self.score << 7) | self.flags

    def __repr__(self):
        return f"Candidate(lag={self.lag}, root={self.root}, offset={self.offset}, score={self.score})"


class CandidateList:
    # A new entry takes the lowest free index of its root's bank; deleted entries leave holes
    def __init__(self):
        self.banks = [[None] * ENTRIES_PER_ROOT for _ in range(sequences.NUM_ROOTS)]
        self.inserted = 0
        self.replaced = 0
        self.dropped = 0

    def clear(self):
        self.__init__()

    def entries(self):
        return [entry for bank in self.banks for entry in bank if entry is not None]

    def __len__(self):
        return len(self.entries())

    def insert(self, candidate):
        bank = self.banks[candidate.root]

        # Merge with a neighbour within two lags
        for index, entry in enumerate(bank):
            if entry is not None and abs(entry.lag - candidate.lag) <= 2:
                if candidate.score > entry.score:
                    bank[index] = candidate
                    self.replaced += 1
                    return "replaced"
                self.dropped += 1
                return "dropped"

        # Fill a free entry
        for index, entry in enumerate(bank):
            if entry is None:
                bank[index] = candidate
                self.inserted += 1
                return "added"

        # Evict the weakest entry
        weakest = min(range(ENTRIES_PER_ROOT), key=lambda index: (bank[index].score, index))
        if candidate.score > bank[weakest].score:
            bank[weakest] = candidate
            self.replaced += 1
            return "evicted"
        self.dropped += 1
        return "dropped"

    def delete_span(self, first, last):
        removed = 0
        for bank in self.banks:
            for index, entry in enumerate(bank):
                if entry is not None and first <= entry.lag <= last:
                    bank[index] = None
                    removed += 1
        return removed

    def pop(self):
        best = None
        for root, bank in enumerate(self.banks):
            for index, entry in enumerate(bank):
                if entry is None:
                    continue
                key = (-entry.score, root, entry.lag)
                if best is None or key < best[0]:
                    best = (key, root, index)
        if best is None:
            return None
        _, root, index = best
        entry = self.banks[root][index]
        self.banks[root][index] = None
        return entry

    def memory_words(self):
        # Entry root*32 + index, zero for an empty entry
        return [entry.word() if entry is not None else 0 for bank in self.banks for entry in bank]


def sweep(candidates, score_table, threshold, first=0, last=NUM_LAGS - 1):
    # Insert the maximum of every segment, hypothesis by hypothesis, lag ascending
    last = min(last, LAG_LAST_VALID)
    for h in range(sequences.NUM_HYPOTHESES):
        root, offset = divmod(h, sequences.NUM_OFFSETS)
        for segment_start in range(first - first % SEGMENT_LENGTH, last + 1, SEGMENT_LENGTH):
            low = max(first, segment_start)
            high = min(last, segment_start + SEGMENT_LENGTH - 1)
            values = score_table[h, low:high + 1]
            peak = int(np.argmax(values))
            score = int(values[peak])
            if score > threshold:
                candidates.insert(Candidate(low + peak, root, offset, score))


def full_search(candidates, score_table, threshold):
    candidates.clear()
    sweep(candidates, score_table, threshold)


def span_search(candidates, score_table, threshold, first, last):
    assert 0 <= first <= last < NUM_LAGS
    removed = candidates.delete_span(first, last)
    if first <= LAG_LAST_VALID:
        sweep(candidates, score_table, threshold, first, last)
    return removed
