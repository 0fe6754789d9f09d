# Track table and report model

NUM_SOURCES = 64
NUM_ID1 = 336
MAX_ITERATIONS = 24
SLOT_SAMPLES = 3840
HALF_SLOT_SAMPLES = 1920
SLOTS_PER_PERIOD = 320
PERIOD_SAMPLES = SLOTS_PER_PERIOD * SLOT_SAMPLES
FINE_STEPS = 256
PERIOD_FINE = PERIOD_SAMPLES * FINE_STEPS
BLOCK_LENGTH = 1096
CORRELATION_SAMPLES = 256
LAG_LAST_VALID = 1920

# association and loop constants
TIMING_TOLERANCE = 32 * FINE_STEPS
TIMING_SHIFT = 2
FREQUENCY_SHIFT = 2
POWER_SHIFT = 2

# report types in bits 63:62
REPORT_SOURCE = 0b01
REPORT_CLOSING = 0b10
REPORT_UNTRACKED = 0b11


def field(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = field(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def sl_ssid(id1, root):
    return id1 + NUM_ID1 * root


def absolute_timing(slot, half, block_start, timing_fine):
    # Sample position in the 160 ms period, in 1/256 sample
    sample = (slot * SLOT_SAMPLES + half * HALF_SLOT_SAMPLES + block_start) % PERIOD_SAMPLES
    return (sample * FINE_STEPS + timing_fine) % PERIOD_FINE


def timing_error(measured, estimate):
    error = measured - estimate
    if error >= PERIOD_FINE // 2:
        error -= PERIOD_FINE
    elif error < -(PERIOD_FINE // 2):
        error += PERIOD_FINE
    return error


def power_code(power):
    # Two codes an octave, about 2 * log2(power)
    if power == 0:
        return 0
    msb = power.bit_length() - 1
    half_step = (power >> (msb - 1)) & 1 if msb > 0 else 0
    return 2 * msb + half_step


def research_span(block_start):
    # Lags whose 256-sample window (samples 2p .. 2p+255) overlaps the block
    first = max(0, -((CORRELATION_SAMPLES - 1 - block_start) // 2))
    last = min(LAG_LAST_VALID, (block_start + BLOCK_LENGTH - 1) // 2)
    return first, last


def source_report(ssid, index, is_new, block_start, timing_fine, frequency, power, tracked=True):
    kind = REPORT_SOURCE if tracked else REPORT_UNTRACKED
    if not tracked:
        index = 0
        is_new = False
    word = kind << 62
    word |= field(ssid, 10) << 52
    word |= field(index, 6) << 46
    word |= int(bool(is_new)) << 45
    word |= field(block_start, 12) << 33
    word |= field(timing_fine, 8) << 25
    word |= field(frequency, 20) << 5
    word |= power_code(power)
    return word


def closing_report(window_number, slot, half, confirmed, iterations, dropped):
    word = REPORT_CLOSING << 62
    word |= field(window_number, 16) << 46
    word |= field(slot, 9) << 37
    word |= field(half, 1) << 36
    word |= field(confirmed, 7) << 29
    word |= field(iterations, 5) << 24
    word |= field(dropped, 6) << 18
    return word


def decode_report(word):
    kind = word >> 62
    if kind == REPORT_CLOSING:
        return {
            "kind": "closing",
            "window_number": field(word >> 46, 16),
            "slot": field(word >> 37, 9),
            "half": field(word >> 36, 1),
            "confirmed": field(word >> 29, 7),
            "iterations": field(word >> 24, 5),
            "dropped": field(word >> 18, 6),
        }
    return {
        "kind": "source" if kind == REPORT_SOURCE else "untracked" if kind == REPORT_UNTRACKED else "invalid",
        "ssid": field(word >> 52, 10),
        "index": field(word >> 46, 6),
        "new": field(word >> 45, 1),
        "block_start": field(word >> 33, 12),
        "timing_fine": signed(word >> 25, 8),
        "frequency": signed(word >> 5, 20),
        "power_code": field(word, 5),
    }


class Track:
    def __init__(self, ssid, timing, frequency, power):
        self.ssid = ssid
        self.age = 0
        self.valid = True
        self.timing = timing
        self.frequency = frequency
        self.power = power


class TrackTable:
    def __init__(self):
        self.entries = [None] * NUM_SOURCES
        self.hit = [False] * NUM_SOURCES

    def valid(self, index):
        entry = self.entries[index]
        return entry is not None and entry.valid

    @property
    def full(self):
        return all(self.valid(index) for index in range(NUM_SOURCES))

    def associate(self, ssid, timing):
        for index in range(NUM_SOURCES):
            if not self.valid(index):
                continue
            entry = self.entries[index]
            if entry.ssid == ssid and abs(timing_error(timing, entry.timing)) <= TIMING_TOLERANCE:
                return index
        return None

    def update(self, ssid, timing, frequency, power):
        # Returns (index, is_new, tracked)
        index = self.associate(ssid, timing)
        if index is not None:
            entry = self.entries[index]
            error = timing_error(timing, entry.timing)
            entry.timing = (entry.timing + (error >> TIMING_SHIFT)) % PERIOD_FINE
            entry.frequency += (frequency - entry.frequency) >> FREQUENCY_SHIFT
            entry.power += (power - entry.power) >> POWER_SHIFT
            entry.age = 0
            self.hit[index] = True
            return index, False, True
        for index in range(NUM_SOURCES):
            if not self.valid(index):
                self.entries[index] = Track(ssid, timing, frequency, power)
                self.hit[index] = True
                return index, True, True
        return 0, True, False

    def age(self, limit):
        # A limit of 0 acts as 1
        limit = max(limit, 1)
        for index in range(NUM_SOURCES):
            if not self.valid(index):
                continue
            entry = self.entries[index]
            if not self.hit[index]:
                entry.age += 1
                if entry.age >= limit:
                    entry.valid = False
        self.hit = [False] * NUM_SOURCES

    def word(self, memory, index):
        # Memory word as the TRACK window reads it, None where never written
        entry = self.entries[index]
        if entry is None:
            return None
        if memory == 0:
            return field(entry.ssid, 10) | (entry.age << 10) | (int(entry.valid) << 18)
        if memory == 1:
            return entry.timing
        if memory == 2:
            return field(entry.frequency, 20) | (field(entry.power, 16) << 20)
        raise ValueError("track memory index out of range")


class Sequencer:
    # Report contents of the windows in the order they leave the block
    def __init__(self):
        self.table = TrackTable()
        self.window_count = 0
        self.source_count = 0

    def begin_window(self, slot, half, iteration_limit=MAX_ITERATIONS, age_limit=16):
        self.slot = slot
        self.half = half
        self.limit = min(iteration_limit, MAX_ITERATIONS)
        self.age_limit = age_limit
        self.iterations = 0
        self.confirmed = 0
        self.dropped = 0

    def iterations_left(self):
        return self.limit - self.iterations

    def detection(self, confirmed, fits, id1, root, block_start, timing_fine, frequency, power):
        # Returns the source report, or None for a dropped candidate
        if self.iterations >= self.limit:
            raise RuntimeError("detection past the iteration limit")
        self.iterations += 1
        if not (confirmed and fits):
            self.dropped += 1
            return None
        self.confirmed += 1
        ssid = sl_ssid(id1, root)
        timing = absolute_timing(self.slot, self.half, block_start, timing_fine)
        index, is_new, tracked = self.table.update(ssid, timing, frequency, power)
        return source_report(ssid, index, is_new, block_start, timing_fine, frequency, power, tracked)

    def close(self):
        self.table.age(self.age_limit)
        report = closing_report(self.window_count, self.slot, self.half,
                                self.confirmed, self.iterations, self.dropped)
        self.window_count += 1
        self.source_count = self.confirmed
        return report
