# Cancel lanes

import numpy as np

import sequences

PHASE_BITS = 20
TABLE_BITS = 10
TABLE_SIZE = 1 << TABLE_BITS
AMPLITUDE = 32767
SHIFT = 15
NUM_LANES = 8

_angles = 2 * np.pi * np.arange(TABLE_SIZE) / TABLE_SIZE
COS_TABLE = sequences.round_half_away(AMPLITUDE * np.cos(_angles)).astype(np.int64)
SIN_TABLE = sequences.round_half_away(AMPLITUDE * np.sin(_angles)).astype(np.int64)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def recon_samples(recon_i, recon_q):
    # Sample s of the block from the S-PSS (symbols 0, 1) or S-SSS (symbols 2, 3) half of the buffer
    s = np.arange(sequences.BLOCK_LENGTH)
    symbol = s // sequences.SYMBOL_SPAN
    within = (s % sequences.SYMBOL_SPAN - sequences.CP_LENGTH) % sequences.FFT_SIZE
    index = np.where(symbol < 2, within, sequences.FFT_SIZE + within)
    return recon_i[..., index], recon_q[..., index]


def rotate(recon_i, recon_q, frequency, rounding=False):
    s = np.arange(sequences.BLOCK_LENGTH, dtype=np.int64)
    phase = (to_signed(frequency, PHASE_BITS) * s) % (1 << PHASE_BITS)
    index = phase >> (PHASE_BITS - TABLE_BITS)
    c = COS_TABLE[index]
    sn = SIN_TABLE[index]
    bias = (1 << (SHIFT - 1)) if rounding else 0
    rotated_i = (recon_i * c - recon_q * sn + bias) >> SHIFT
    rotated_q = (recon_i * sn + recon_q * c + bias) >> SHIFT
    return rotated_i, rotated_q


def cancel(residual_i, residual_q, recon_i, recon_q, block_start, frequency, rounding=False):
    """Return the new residual and the write-backs that saturated, per lane (lane 2a is I, 2a+1 is Q)."""
    assert 0 <= block_start and block_start + sequences.BLOCK_LENGTH <= residual_i.shape[-1]
    block_i, block_q = recon_samples(np.asarray(recon_i, dtype=np.int64), np.asarray(recon_q, dtype=np.int64))
    rotated_i, rotated_q = rotate(block_i, block_q, frequency, rounding)

    # Subtract and saturate
    span = slice(block_start, block_start + sequences.BLOCK_LENGTH)
    new_i = residual_i.copy()
    new_q = residual_q.copy()
    exact_i = residual_i[..., span] - rotated_i
    exact_q = residual_q[..., span] - rotated_q
    new_i[..., span] = np.clip(exact_i, -32768, 32767)
    new_q[..., span] = np.clip(exact_q, -32768, 32767)

    saturated = np.zeros(NUM_LANES, dtype=np.int64)
    saturated[0::2] = (new_i[..., span] != exact_i).sum(axis=-1)
    saturated[1::2] = (new_q[..., span] != exact_q).sum(axis=-1)
    return new_i, new_q, saturated


def recon_from_words(buffers):
    # Four buffers of 256 words: S-PSS samples at 0..127, S-SSS at 128..255
    antennas = len(buffers)
    recon_i = np.zeros((antennas, 2 * sequences.FFT_SIZE), dtype=np.int64)
    recon_q = np.zeros_like(recon_i)
    for antenna, words in enumerate(buffers):
        for address, word in enumerate(words):
            (i0, i1), (q0, q1) = sequences.unpack_word(word)
            recon_i[antenna, 2 * address:2 * address + 2] = (i0, i1)
            recon_q[antenna, 2 * address:2 * address + 2] = (q0, q1)
    return recon_i, recon_q
