# Capture and window schedule

import numpy as np

SLOT_SAMPLES = 3840
HALF_SLOT_SAMPLES = 1920
SLOTS_PER_PERIOD = 320
WINDOW_SAMPLES = 4096
STEP_DEFAULT = 7
STEP_MINIMUM = 5


class Window:
    def __init__(self, start_beat, slot, half, overruns):
        self.start_beat = start_beat
        self.slot = slot
        self.half = half
        self.overruns = overruns

    @property
    def done_beat(self):
        return self.start_beat + WINDOW_SAMPLES - 1

    def __repr__(self):
        return f"Window(start_beat={self.start_beat}, slot={self.slot}, half={self.half}, overruns={self.overruns})"


def slot_positions(tuser):
    # Slot index and sample within the slot of every beat, counted from the first slot start
    beats = len(tuser)
    slot = np.full(beats, -1, dtype=np.int64)
    sample = np.full(beats, -1, dtype=np.int64)
    current_slot = -1
    current_sample = -1
    for beat in range(beats):
        if tuser[beat]:
            current_slot = (current_slot + 1) % SLOTS_PER_PERIOD
            current_sample = 0
        elif current_slot >= 0:
            current_sample += 1
            if current_sample == SLOT_SAMPLES:
                current_slot = (current_slot + 1) % SLOTS_PER_PERIOD
                current_sample = 0
        slot[beat] = current_slot
        sample[beat] = current_sample
    return slot, sample


def schedule(tuser, enable_beat=0, step=STEP_DEFAULT, busy_beats=0):
    """Window starts in a stream of beats. busy_beats is the processing time after each window's last write."""
    step = max(step, STEP_MINIMUM)
    slot, sample = slot_positions(tuser)
    boundaries = [beat for beat in range(enable_beat, len(tuser))
                  if sample[beat] == 0 or sample[beat] == HALF_SLOT_SAMPLES]
    first = next((index for index, beat in enumerate(boundaries) if sample[beat] == 0), None)
    windows = []
    if first is None:
        return windows

    # First window at the first slot start of either kind, later ones every step boundaries while the buffer is free
    index = first
    overruns = 0
    while index < len(boundaries):
        beat = boundaries[index]
        if windows and beat <= windows[-1].done_beat + busy_beats:
            overruns += 1
            index += step
            continue
        if beat + WINDOW_SAMPLES > len(tuser):
            break
        windows.append(Window(beat, int(slot[beat]), int(sample[beat] != 0), overruns))
        index += step
    return windows


def capture(stream_i, stream_q, window):
    # Samples of the window per antenna, shape (antennas, 4096)
    span = slice(window.start_beat, window.start_beat + WINDOW_SAMPLES)
    return stream_i[:, span].copy(), stream_q[:, span].copy()


def beats_dropped(stream_length, windows):
    return stream_length - WINDOW_SAMPLES * len(windows)
