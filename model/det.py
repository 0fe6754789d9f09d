# Detector and reconstruction

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cancel
import sequences

NUM_ANTENNAS = 4
N = sequences.FFT_SIZE
HALF = N // 2
SEQ = sequences.SEQUENCE_LENGTH
WINDOW_SAMPLES = 4096
BLOCK_LAST_START = WINDOW_SAMPLES - sequences.BLOCK_LENGTH
PHASE_BITS = 20
PHASE_MASK = (1 << PHASE_BITS) - 1

# Transform arithmetic
DATA_W = 17
TWIDDLE_SHIFT = 10
TWIDDLE_ONE = 1 << TWIDDLE_SHIFT
ROTATE_SHIFT = cancel.SHIFT

# Candidate symbol positions relative to 2L, in samples
OFFSET_SSS = 2 * sequences.SYMBOL_SPAN
OFFSET_CHECK = sequences.SYMBOL_SPAN
LAG_LAST_DETECTED = (WINDOW_SAMPLES - OFFSET_SSS - N) // 2

# Identity search
PRODUCT_SHIFT = 5
Z_LIMIT = 7
LEVEL_SHIFT = 9
METRIC_ONE_SHIFT = 16
SHIFTS_PER_PASS = 112
PASSES = 3
SLOPE_LIMIT = 127
POWER_SHIFT = 14

# Timing and frequency
FREQUENCY_GAIN = 7654
FREQUENCY_GAIN_SHIFT = 18
RAMP_CENTRE = 128
CORDIC_ITERATIONS = 16

# Subcarrier smoothing, taps over 32
# The S-PSS's own leakage under a residual frequency offset alternates in sign
# from one subcarrier to the next, and a window of 11 takes it down further
# than the plain noise gain suggests.
SMOOTHING_TAPS = (1, 2, 3, 4, 4, 4, 4, 4, 3, 2, 1)
SMOOTHING_SHIFT = 5
SMOOTHING_HALF = len(SMOOTHING_TAPS) // 2

# Repeat check
# A source found again within two symbols of the position of one of the last
# 24 sources confirmed in the same window with the same SL-SSID is the residue
# of an imperfect cancel, and it is dropped. The list is emptied at the start
# of every window, because a periodic source comes back at its old lag in a
# later window and must be found there.
HISTORY_DEPTH = 24
REPEAT_LAGS = sequences.SYMBOL_SPAN + 4
NUM_ID1 = sequences.NUM_ID1

# S-PSS check: sign-quantized samples against the waveform's top 8 bits
WAVEFORM_DROP = 8
CHECK_RATIO_SHIFT = 2
CHECK_OFFSETS = (-2, -1, 0, 1, 2)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def bit_reverse(value, bits):
    result = 0
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


BIT_REVERSE_7 = np.array([bit_reverse(t, 7) for t in range(HALF)], dtype=np.int64)

# Twiddles W_256^i = exp(-2j pi i / 256), i = 0..255
_twiddle_angles = 2 * np.pi * np.arange(N) / N
TWIDDLE_RE = sequences.round_half_away(TWIDDLE_ONE * np.cos(_twiddle_angles)).astype(np.int64)
TWIDDLE_IM = sequences.round_half_away(-TWIDDLE_ONE * np.sin(_twiddle_angles)).astype(np.int64)

COS_TABLE = cancel.COS_TABLE
SIN_TABLE = cancel.SIN_TABLE

# Sequences by element n = 0..126, bin (n - 63) mod 256
X0_SIGN = 1 - 2 * sequences._X0_SSS
X1_SIGN = 1 - 2 * sequences._X1_SSS


# Shift m of the second S-SSS sequence as a Walsh-Hadamard index: x1[n + m] is the
# parity of WHT_MASK[m] & WHT_STATE[n], where WHT_STATE[n] holds x1[n..n+6]
WHT_STATE = [sum(int(sequences._X1_SSS[(n + b) % SEQ]) << b for b in range(7)) for n in range(SEQ)]
WHT_MASK = []
for _m in range(SEQ):
    WHT_MASK.append((1 << _m) if _m < 7 else WHT_MASK[_m - 6] ^ WHT_MASK[_m - 7])
WHT_ELEMENT = [0] * 128
WHT_SHIFT = [None] * 128
for _n, _state in enumerate(WHT_STATE):
    WHT_ELEMENT[_state] = _n
for _m, _mask in enumerate(WHT_MASK):
    WHT_SHIFT[_mask] = _m


def spss_sign(root):
    return sequences.spss_sequence(root).astype(np.int64)


def ssss_sign(id1, root):
    return sequences.ssss_sequence(id1, root).astype(np.int64)


# Complex arithmetic on (re, im) pairs of int64 arrays

def twiddle_multiply(re, im, index):
    wr = TWIDDLE_RE[index]
    wi = TWIDDLE_IM[index]
    half = 1 << (TWIDDLE_SHIFT - 1)
    out_re = (re * wr - im * wi + half) >> TWIDDLE_SHIFT
    out_im = (re * wi + im * wr + half) >> TWIDDLE_SHIFT
    return saturate(out_re, DATA_W), saturate(out_im, DATA_W)


def rotate(re, im, phase, out_bits=17):
    # Multiply by exp(+2j pi phase / 2^20) through the 1,024-entry table
    index = (np.asarray(phase, dtype=np.int64) & PHASE_MASK) >> (PHASE_BITS - cancel.TABLE_BITS)
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    half = 1 << (ROTATE_SHIFT - 1)
    out_re = (re * c - im * s + half) >> ROTATE_SHIFT
    out_im = (re * s + im * c + half) >> ROTATE_SHIFT
    return saturate(out_re, out_bits), saturate(out_im, out_bits)


def derotate(re, im, phase):
    return rotate(re, im, -np.asarray(phase, dtype=np.int64))


# 128-point decimation-in-frequency core, radix 2^2, in-place (bit-reversed) output order

def butterfly(re, im, span, inverse):
    index = np.arange(HALF)
    top = index[(index & span) == 0]
    bottom = top + span
    sum_re = re[top] + re[bottom]
    sum_im = im[top] + im[bottom]
    diff_re = re[top] - re[bottom]
    diff_im = im[top] - im[bottom]
    if not inverse:
        sum_re, sum_im = (sum_re + 1) >> 1, (sum_im + 1) >> 1
        diff_re, diff_im = (diff_re + 1) >> 1, (diff_im + 1) >> 1
    re = re.copy()
    im = im.copy()
    re[top], im[top] = saturate(sum_re, DATA_W), saturate(sum_im, DATA_W)
    re[bottom], im[bottom] = saturate(diff_re, DATA_W), saturate(diff_im, DATA_W)
    return re, im


def core(re, im, inverse):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    position = np.arange(HALF)
    for span in (64, 16, 4):
        half = span // 2

        # First butterfly, then -j on the lower half's second quarter
        re, im = butterfly(re, im, span, inverse)
        quarter = ((position & span) != 0) & ((position & half) != 0)
        re, im = np.where(quarter, im, re), np.where(quarter, saturate(-re, DATA_W), im)

        # Second butterfly, then the combined twiddle W_(2 span)^(q (b1 + 2 b2))
        re, im = butterfly(re, im, half, inverse)
        b1 = (position & span) != 0
        b2 = (position & half) != 0
        q = position & (half - 1)
        exponent = q * (b1.astype(np.int64) + 2 * b2.astype(np.int64))
        re, im = twiddle_multiply(re, im, (exponent * (N // (2 * span))) % N)
    return butterfly(re, im, 1, inverse)


def forward_transform(re, im):
    """256 derotated samples in, 256 bins out (the sum divided by 256), saturated to 16 bits."""
    even_re, even_im = core(re[0::2], im[0::2], inverse=False)
    odd_re, odd_im = core(re[1::2], im[1::2], inverse=False)
    k = BIT_REVERSE_7
    product_re, product_im = twiddle_multiply(odd_re, odd_im, k)
    out_re = np.zeros(N, dtype=np.int64)
    out_im = np.zeros(N, dtype=np.int64)
    out_re[k] = saturate((even_re + product_re + 1) >> 1, DATA_W)
    out_im[k] = saturate((even_im + product_im + 1) >> 1, DATA_W)
    out_re[k + HALF] = saturate((even_re - product_re + 1) >> 1, DATA_W)
    out_im[k + HALF] = saturate((even_im - product_im + 1) >> 1, DATA_W)
    return saturate(out_re, 16), saturate(out_im, 16)


def inverse_transform(re, im):
    """256 bins in, 256 samples out (the plain sum, no 1/256), saturated to 16 bits."""
    conj_re = np.asarray(re, dtype=np.int64)
    conj_im = saturate(-np.asarray(im, dtype=np.int64), DATA_W)
    m = np.arange(HALF)
    a_re = saturate(conj_re[m] + conj_re[m + HALF], DATA_W)
    a_im = saturate(conj_im[m] + conj_im[m + HALF], DATA_W)
    b_re = saturate(conj_re[m] - conj_re[m + HALF], DATA_W)
    b_im = saturate(conj_im[m] - conj_im[m + HALF], DATA_W)
    b_re, b_im = twiddle_multiply(b_re, b_im, m)
    even_re, even_im = core(a_re, a_im, inverse=True)
    odd_re, odd_im = core(b_re, b_im, inverse=True)
    p = BIT_REVERSE_7
    out_re = np.zeros(N, dtype=np.int64)
    out_im = np.zeros(N, dtype=np.int64)
    out_re[2 * p] = saturate(even_re, 16)
    out_im[2 * p] = saturate(-even_im, 16)
    out_re[2 * p + 1] = saturate(odd_re, 16)
    out_im[2 * p + 1] = saturate(-odd_im, 16)
    return out_re, out_im


# Used bins by element n

def element_bins():
    return sequences.subcarrier_bins()


def cordic_angle(x, y):
    """Angle of x + jy in 1/65,536 of a cycle, signed 16 bits, by a vectoring CORDIC."""
    x = int(x)
    y = int(y)
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 1 << 15
    for i in range(CORDIC_ITERATIONS):
        step = CORDIC_ATAN[i]
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step
    return int(signed(angle, 16))


CORDIC_ATAN = [int(np.floor(np.arctan(2.0 ** -i) / (2 * np.pi) * 65536 + 0.5)) for i in range(CORDIC_ITERATIONS)]


def smooth(re, im):
    """Weighted window across subcarriers, the edge elements repeated beyond the band."""
    element = np.arange(SEQ)
    sum_re = np.zeros(SEQ, dtype=np.int64)
    sum_im = np.zeros(SEQ, dtype=np.int64)
    for j, tap in enumerate(SMOOTHING_TAPS):
        source = np.clip(element + j - SMOOTHING_HALF, 0, SEQ - 1)
        sum_re += tap * np.asarray(re, dtype=np.int64)[source]
        sum_im += tap * np.asarray(im, dtype=np.int64)[source]
    half = 1 << (SMOOTHING_SHIFT - 1)
    return (sum_re + half) >> SMOOTHING_SHIFT, (sum_im + half) >> SMOOTHING_SHIFT


class Result:
    def __init__(self):
        self.confirmed = 0
        self.fits = 0
        self.second_peak = 0
        self.id1 = 0
        self.block_start = 0
        self.timing_fine = 0
        self.frequency = 0
        self.power = 0
        self.metric = 0
        self.repeat = 0
        self.exponent = 0
        self.check_here = 0
        self.check_other = 0
        self.slope = (0, 0)
        self.recon = None
        self.spectra = None

    def fields(self):
        return {name: getattr(self, name) for name in
                ("confirmed", "fits", "second_peak", "id1", "block_start", "timing_fine", "frequency", "power")}

    def __repr__(self):
        return " ".join(f"{name}={value}" for name, value in self.fields().items())


def coarse_frequency(offset):
    return (2 * int(offset) - 15) * 512


def waveform_values(waveform_words, root):
    re = np.zeros(N, dtype=np.int64)
    im = np.zeros(N, dtype=np.int64)
    for address in range(HALF):
        (i0, i1), (q0, q1) = sequences.unpack_word(int(waveform_words[root * HALF + address]))
        re[2 * address:2 * address + 2] = (i0, i1)
        im[2 * address:2 * address + 2] = (q0, q1)
    return re, im


def symbol_samples(residual_i, residual_q, antenna, first):
    span = slice(first, first + N)
    return (np.asarray(residual_i[antenna, span], dtype=np.int64),
            np.asarray(residual_q[antenna, span], dtype=np.int64))


def check_correlation(re, im, wave_re, wave_im):
    # Sign bits of the derotated sample against the waveform's top bits, summed in energy
    # over waveform offsets of -2..2 samples because the search places a symbol to 2 samples
    sign_re = np.where(re < 0, -1, 1)
    sign_im = np.where(im < 0, -1, 1)
    w_re = wave_re >> WAVEFORM_DROP
    w_im = wave_im >> WAVEFORM_DROP
    energy = 0
    for delta in CHECK_OFFSETS:
        n = np.arange(max(delta, 0), N + min(delta, 0))
        k = n - delta
        corr_re = int(np.sum(sign_re[n] * w_re[k] + sign_im[n] * w_im[k]))
        corr_im = int(np.sum(sign_im[n] * w_re[k] - sign_re[n] * w_im[k]))
        energy += corr_re * corr_re + corr_im * corr_im
    return energy


class History:
    """Identities and lags of the last sources confirmed, newest first."""

    def __init__(self):
        self.entries = []

    def repeats(self, ssid, lag):
        return any(entry_ssid == ssid and abs(entry_lag - lag) <= REPEAT_LAGS
                   for entry_ssid, entry_lag in self.entries)

    def add(self, ssid, lag):
        self.entries = ([(ssid, lag)] + self.entries)[:HISTORY_DEPTH]


def detect(residual_i, residual_q, lag, root, offset, threshold, waveform_words, history=None):
    """Run one candidate through the detector; residual arrays are (4, 4096) integers."""
    result = Result()
    lag = int(lag)
    root = int(root)
    coarse = coarse_frequency(offset)
    if lag > LAG_LAST_DETECTED:
        return result
    start = 2 * lag
    pss_sign = spss_sign(root)
    bins = element_bins()
    wave_re, wave_im = waveform_values(waveform_words, root)
    n = np.arange(N, dtype=np.int64)

    # Forward transforms and the S-PSS reference correlation
    pss = []
    sss = []
    check_here = 0
    for antenna in range(NUM_ANTENNAS):
        re, im = symbol_samples(residual_i, residual_q, antenna, start)
        y_re, y_im = derotate(re, im, coarse * n)
        check_here += check_correlation(y_re, y_im, wave_re, wave_im)
        x_re, x_im = forward_transform(y_re, y_im)
        pss.append((x_re[bins], x_im[bins]))
        re, im = symbol_samples(residual_i, residual_q, antenna, start + OFFSET_SSS)
        y_re, y_im = derotate(re, im, coarse * (OFFSET_SSS + n))
        x_re, x_im = forward_transform(y_re, y_im)
        sss.append((x_re[bins], x_im[bins]))
    result.spectra = (pss, sss)

    # S-PSS check one symbol before, or one after near the window start
    before = start >= OFFSET_CHECK
    relative = -OFFSET_CHECK if before else OFFSET_CHECK
    check_other = 0
    for antenna in range(NUM_ANTENNAS):
        re, im = symbol_samples(residual_i, residual_q, antenna, start + relative)
        y_re, y_im = derotate(re, im, coarse * (relative + n))
        check_other += check_correlation(y_re, y_im, wave_re, wave_im)
    match = (check_other << CHECK_RATIO_SHIFT) > check_here
    result.check_here = check_here
    result.check_other = check_other

    # Channel reference and per-antenna products
    slope_re = 0
    slope_im = 0
    power = 0
    channel = []
    for antenna in range(NUM_ANTENNAS):
        p_re, p_im = pss[antenna]
        s_re, s_im = sss[antenna]
        h_re = saturate(p_re * pss_sign, 16)
        h_im = saturate(p_im * pss_sign, 16)
        g_re, g_im = smooth(h_re, h_im)
        half = 1 << (PRODUCT_SHIFT - 1)
        prod_re = saturate((s_re * g_re + s_im * g_im + half) >> PRODUCT_SHIFT, 16)
        prod_im = saturate((s_im * g_re - s_re * g_im + half) >> PRODUCT_SHIFT, 16)
        channel.append((h_re, h_im, prod_re, prod_im))
    z_re = sum(c[2] for c in channel)
    z_im = sum(c[3] for c in channel)

    # Quantize the combined products to 4 bits on a step set by their mean size
    level = sum(int(np.sum(np.abs(c[2]) + np.abs(c[3]))) for c in channel) >> LEVEL_SHIFT
    exponent = max(level.bit_length() - 1, 0)
    half = (1 << exponent) >> 1
    zr = np.clip((z_re + half) >> exponent, -Z_LIMIT, Z_LIMIT)
    zi = np.clip((z_im + half) >> exponent, -Z_LIMIT, Z_LIMIT)
    energy = int(np.sum(zr * zr + zi * zi))
    result.exponent = exponent

    # Slope and power from the coarse channel cut to 8 bits, the cut following the product size
    slope_shift = max((exponent >> 1) - 2, 0)
    for h_re, h_im, _, _ in channel:
        a_re = np.clip(h_re >> slope_shift, -SLOPE_LIMIT, SLOPE_LIMIT)
        a_im = np.clip(h_im >> slope_shift, -SLOPE_LIMIT, SLOPE_LIMIT)
        slope_re += int(np.sum(a_re[1:] * a_re[:-1] + a_im[1:] * a_im[:-1]))
        slope_im += int(np.sum(a_im[1:] * a_re[:-1] - a_re[1:] * a_im[:-1]))
        power += int(np.sum(a_re * a_re + a_im * a_im))
    result.slope = (slope_re, slope_im)
    result.power = min(65535, (power << (2 * slope_shift)) >> POWER_SHIFT)

    # Identity search, 3 passes of 112 cyclic shifts
    best_square = -1
    best_id = 0
    best_c = (0, 0)
    element = np.arange(SEQ)
    for p in range(PASSES):
        m0 = 15 * p + 5 * root
        first = X0_SIGN[(element + m0) % SEQ]
        zr0 = zr * first
        zi0 = zi * first
        for m1 in range(SHIFTS_PER_PASS):
            second = X1_SIGN[(element + m1) % SEQ]
            c_re = int(np.sum(zr0 * second))
            c_im = int(np.sum(zi0 * second))
            square = c_re * c_re + c_im * c_im
            if square > best_square:
                best_square = square
                best_id = p * SHIFTS_PER_PASS + m1
                best_c = (c_re, c_im)

    # Normalized metric: |C|^2 / (127 * sum |Z|^2), in 1/65,536
    best_metric = (best_square << METRIC_ONE_SHIFT) // (SEQ * energy) if energy else 0
    result.metric = best_metric
    result.id1 = best_id

    # Fine frequency from the S-PSS to S-SSS phase, 548 samples apart
    theta = cordic_angle(*best_c)
    fine = (theta * FREQUENCY_GAIN + (1 << (FREQUENCY_GAIN_SHIFT - 1))) >> FREQUENCY_GAIN_SHIFT
    total = int(signed(coarse + fine, PHASE_BITS))
    result.frequency = total

    # Fine timing from the phase slope across subcarriers, within half a sample of the frame
    delay = int(saturate(-cordic_angle(slope_re, slope_im), 16))
    result.timing_fine = int(np.clip(delay, -128, 127))

    # Decisions
    second_peak = int(before and match)
    frame = start - sequences.CP_LENGTH - sequences.SYMBOL_SPAN * second_peak
    block_start = frame
    result.second_peak = second_peak
    result.block_start = int(block_start) & 0xFFF
    result.fits = int(0 <= block_start <= BLOCK_LAST_START)
    ssid = best_id + NUM_ID1 * root
    repeat = history is not None and history.repeats(ssid, lag)
    result.repeat = int(repeat)
    result.confirmed = int(best_metric > int(threshold) and (before or match) and not repeat)
    if not (result.confirmed and result.fits):
        return result
    if history is not None:
        history.add(ssid, lag)

    # Channel rotation: take out the phase at the frame start
    lead = sequences.CP_LENGTH + sequences.SYMBOL_SPAN * second_peak
    phase = np.full(SEQ, (-(total * lead + fine * RAMP_CENTRE)) & PHASE_MASK, dtype=np.int64)

    sss_sign = ssss_sign(best_id, root)
    buffers = []
    for antenna in range(NUM_ANTENNAS):
        h_re, h_im = channel[antenna][0], channel[antenna][1]
        c_re, c_im = rotate(h_re, h_im, phase)
        smooth_re, smooth_im = smooth(c_re, c_im)
        words = [0] * N
        for half_index, sign in enumerate((pss_sign, sss_sign)):
            u_re = np.zeros(N, dtype=np.int64)
            u_im = np.zeros(N, dtype=np.int64)
            u_re[bins] = saturate(smooth_re * sign, 17)
            u_im[bins] = saturate(smooth_im * sign, 17)
            t_re, t_im = inverse_transform(u_re, u_im)
            for address in range(HALF):
                pair = slice(2 * address, 2 * address + 2)
                words[half_index * HALF + address] = sequences.pack_word(t_re[pair], t_im[pair])
        buffers.append(words)
    result.recon = buffers
    return result


# RTL constant package

def _bits_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= int(bit) << index
    return f"128'h{value:032x}"


def emit_tables(path):
    lines = [
        "// Detector constant tables",
        "// Generated by model/det.py --emit-tables; edit the generator, not this file.",
        "",
        "package slsd_det_tables;",
        "",
        "  // sequence bits by element, 1 for the value -1, with an unused bit 127",
    ]
    for root in range(2):
        lines.append(f"  localparam logic [127:0] SPSS_NEGATIVE_ROOT{root} = {_bits_literal(spss_sign(root) < 0)};")
    lines.append(f"  localparam logic [127:0] X0_SEQUENCE = {_bits_literal(sequences._X0_SSS)};")
    lines.append(f"  localparam logic [127:0] X1_SEQUENCE = {_bits_literal(sequences._X1_SSS)};")
    lines += ["", "  // vectoring steps in 1/65,536 of a cycle"]
    for i, value in enumerate(CORDIC_ATAN):
        lines.append(f"  localparam logic [15:0] CORDIC_STEP_{i} = 16'd{value};")
    lines += [
        "",
        "  // twiddle exp(-2j pi index / 256) at 1,024 for one",
        "  function automatic logic [23:0] twiddle(input logic [7:0] index);",
        "    logic [23:0] value;",
        "    case (index)",
    ]
    for i in range(N):
        re = int(TWIDDLE_RE[i]) & 0xFFF
        im = int(TWIDDLE_IM[i]) & 0xFFF
        lines.append(f"      8'd{i}: value = {{12'h{re:03x}, 12'h{im:03x}}};")
    lines += [
        "      default: value = '0;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "  // quarter sine wave at 32,767 for one, index 0..256 of 1,024 a cycle",
        "  function automatic logic [15:0] quarter_sine(input logic [8:0] index);",
        "    logic [15:0] value;",
        "    case (index)",
    ]
    for i in range(257):
        value = int(SIN_TABLE[i]) if i < 256 else 32767
        lines.append(f"      9'd{i}: value = 16'd{value};")
    lines += [
        "      default: value = '0;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "  // element whose x1 window is the Walsh-Hadamard input index",
        "  function automatic logic [6:0] wht_element(input logic [6:0] index);",
        "    logic [6:0] value;",
        "    case (index)",
    ]
    for i in range(128):
        lines.append(f"      7'd{i}: value = 7'd{WHT_ELEMENT[i]};")
    lines += [
        "      default: value = '0;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "  // second-sequence shift held by a Walsh-Hadamard output index, bit 7 set when unused",
        "  function automatic logic [7:0] wht_shift(input logic [6:0] index);",
        "    logic [7:0] value;",
        "    case (index)",
    ]
    for i in range(128):
        shift = WHT_SHIFT[i]
        code = 128 if shift is None or shift >= SHIFTS_PER_PASS else shift
        lines.append(f"      7'd{i}: value = 8'd{code};")
    lines += [
        "      default: value = 8'd128;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "endpackage",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Detector model tools")
    parser.add_argument("--emit-tables", metavar="FILE", help="write the RTL constant package")
    arguments = parser.parse_args()
    if arguments.emit_tables:
        emit_tables(arguments.emit_tables)
        print(f"wrote {arguments.emit_tables}")
