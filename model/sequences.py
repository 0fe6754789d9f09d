# Sidelink sync sequences and memory images

import numpy as np

SEQUENCE_LENGTH = 127
FFT_SIZE = 256
CP_LENGTH = 18
SYMBOL_SPAN = FFT_SIZE + CP_LENGTH
BLOCK_LENGTH = 4 * SYMBOL_SPAN
SAMPLE_RATE = 7.68e6
NUM_ROOTS = 2
NUM_OFFSETS = 16
NUM_HYPOTHESES = NUM_ROOTS * NUM_OFFSETS
NUM_ID1 = 336
TEMPLATE_LENGTH = 128
OFFSET_SPACING_HZ = 7.5e3
WAVEFORM_SCALE = 256
FREQUENCY_ONE_CYCLE = 1 << 20


def m_sequence(taps, initial):
    # Run x(i+7) = sum of x(i+tap) mod 2 from x(0)..x(6)
    bits = list(initial)
    for i in range(SEQUENCE_LENGTH - 7):
        bits.append(sum(bits[i + tap] for tap in taps) % 2)
    return np.array(bits, dtype=np.int64)


# Generators of TS 38.211 section 8.4.2, initial state listed from x(0) up
_X_PSS = m_sequence((4, 0), (0, 1, 1, 0, 1, 1, 1))
_X0_SSS = m_sequence((4, 0), (1, 0, 0, 0, 0, 0, 0))
_X1_SSS = m_sequence((1, 0), (1, 0, 0, 0, 0, 0, 0))


def sl_ssid(id1, root):
    return id1 + NUM_ID1 * root


def split_ssid(ssid):
    return ssid % NUM_ID1, ssid // NUM_ID1


def spss_sequence(root):
    n = np.arange(SEQUENCE_LENGTH)
    m = (n + 22 + 43 * root) % SEQUENCE_LENGTH
    return 1 - 2 * _X_PSS[m]


def ssss_sequence(id1, root):
    n = np.arange(SEQUENCE_LENGTH)
    m0 = 15 * (id1 // 112) + 5 * root
    m1 = id1 % 112
    first = 1 - 2 * _X0_SSS[(n + m0) % SEQUENCE_LENGTH]
    second = 1 - 2 * _X1_SSS[(n + m1) % SEQUENCE_LENGTH]
    return first * second


def subcarrier_bins():
    return (np.arange(SEQUENCE_LENGTH) - 63) % FFT_SIZE


def map_to_bins(sequence):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[subcarrier_bins()] = sequence
    return spectrum


def time_symbol(sequence):
    # Inverse transform as a plain sum, without the 1/256 of numpy's ifft
    return np.fft.ifft(map_to_bins(sequence)) * FFT_SIZE


def spss_symbol(root):
    return time_symbol(spss_sequence(root))


def ssss_symbol(id1, root):
    return time_symbol(ssss_sequence(id1, root))


def saturate16(values):
    return np.clip(values, -32768, 32767).astype(np.int64)


def round_half_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


def pack_sample(i_value, q_value):
    return (int(i_value) & 0xFFFF) | ((int(q_value) & 0xFFFF) << 16)


def pack_word(i_values, q_values):
    # Sample 2w in bits 31:0, sample 2w+1 in bits 63:32
    low = pack_sample(i_values[0], q_values[0])
    high = pack_sample(i_values[1], q_values[1])
    return low | (high << 32)


def unpack_sample(bits):
    i_value = bits & 0xFFFF
    q_value = (bits >> 16) & 0xFFFF
    i_value -= (i_value & 0x8000) << 1
    q_value -= (q_value & 0x8000) << 1
    return i_value, q_value


def unpack_word(word):
    i0, q0 = unpack_sample(word & 0xFFFFFFFF)
    i1, q1 = unpack_sample(word >> 32)
    return (i0, i1), (q0, q1)


# S-PSS waveform memory

def waveform_samples(root):
    symbol = spss_symbol(root) * WAVEFORM_SCALE
    i_values = saturate16(round_half_away(symbol.real))
    q_values = saturate16(round_half_away(symbol.imag))
    return i_values, q_values


def waveform_image():
    words = []
    for root in range(NUM_ROOTS):
        i_values, q_values = waveform_samples(root)
        for address in range(FFT_SIZE // 2):
            pair = slice(2 * address, 2 * address + 2)
            words.append(pack_word(i_values[pair], q_values[pair]))
    return words


# Template memory

def hypothesis(root, offset):
    return root * NUM_OFFSETS + offset


def offset_hz(offset):
    return (offset - 7.5) * OFFSET_SPACING_HZ


def offset_frequency(offset):
    # Offset index in the 20-bit phase increment per sample
    return int(round(offset_hz(offset) / SAMPLE_RATE * FREQUENCY_ONE_CYCLE))


def template_complex(h):
    root, offset = divmod(h, NUM_OFFSETS)
    symbol = spss_symbol(root)
    decimated = symbol[0::2] + symbol[1::2]
    k = np.arange(TEMPLATE_LENGTH)
    rotation = np.exp(2j * np.pi * offset_hz(offset) * 2 * k / SAMPLE_RATE)
    return decimated * rotation


def quantize_component(values):
    # Put the outer thresholds at the component's RMS, near the best step of a uniform
    # four-level quantizer for a Gaussian-like signal
    threshold = np.sqrt(np.mean(values ** 2))
    codes = np.where(values >= 0, 2, 1)
    codes = np.where(values >= threshold, 3, codes)
    codes = np.where(values < -threshold, 0, codes)
    return codes.astype(np.int64)


def template_codes(h):
    values = template_complex(h)
    return quantize_component(values.real), quantize_component(values.imag)


def template_values(h):
    i_codes, q_codes = template_codes(h)
    return 2 * i_codes - 3, 2 * q_codes - 3


def template_image():
    words = []
    for h in range(NUM_HYPOTHESES):
        i_codes, q_codes = template_codes(h)
        for group in range(TEMPLATE_LENGTH // 16):
            word = 0
            for lane in range(16):
                k = group * 16 + lane
                word |= int((q_codes[k] << 2) | i_codes[k]) << (4 * lane)
            words.append(word)
    return words


def decode_template_image(words):
    # Values -3..+3 per hypothesis, shape (32, 128)
    ti = np.zeros((NUM_HYPOTHESES, TEMPLATE_LENGTH), dtype=np.int64)
    tq = np.zeros_like(ti)
    for h in range(NUM_HYPOTHESES):
        for k in range(TEMPLATE_LENGTH):
            nibble = (words[h * 8 + k // 16] >> (4 * (k % 16))) & 0xF
            ti[h, k] = 2 * (nibble & 3) - 3
            tq[h, k] = 2 * (nibble >> 2) - 3
    return ti, tq


def write_hex(path, words, digits=16):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Write the template and S-PSS waveform memory images")
    parser.add_argument("--template", help="output file, one 64-bit hex word a line")
    parser.add_argument("--waveform", help="output file, one 64-bit hex word a line")
    arguments = parser.parse_args()
    if arguments.template:
        write_hex(arguments.template, template_image())
        print(f"wrote {arguments.template}")
    if arguments.waveform:
        write_hex(arguments.waveform, waveform_image())
        print(f"wrote {arguments.waveform}")
