import math

import numpy as np

from . import tables

MASK32 = (1 << 32) - 1
SAMPLE_RATE = 120e6
CHIP_RATE = 10.23e6

# Budget of the search bank and the cost figures behind its parallelism.
BUDGET = {'luts': 4000, 'ebr': 16, 'mult18': 8}
COST = {
    'fixed_luts': 1000,         # NCOs, wipe-off, half-chip sums, flush, powers, control
    'adder_bits': 11,           # block sum of 64 chips of 4-bit lane inputs
    'bits_per_lut': 10.7,       # 16x4 distributed RAM in six LUT sites
    'readout_luts': 4,          # per hypothesis, block sums onto the flush path
}


# PARALLELISM

def slots_per_chip(sample_rate=SAMPLE_RATE, chip_rate=CHIP_RATE):
    return math.floor(sample_rate / chip_rate)


def parallel_hypotheses(budget=BUDGET, cost=COST):
    # Each hypothesis takes one update per chip in each of its four sums, so
    # one adder serves as many hypotheses as there are clock cycles per chip.
    slots = slots_per_chip()
    adder = cost['adder_bits'] / slots
    storage = 4 * cost['adder_bits'] * 2 / cost['bits_per_lut']       # double-buffered
    per_hypothesis = 4 * adder + storage + cost['readout_luts']
    lanes = math.floor((budget['luts'] - cost['fixed_luts']) / (per_hypothesis * slots))
    return {'slots': slots, 'luts_per_hypothesis': per_hypothesis, 'lanes': lanes,
            'hypotheses': lanes * slots}


def sweep_dwells(code_len, hypotheses):
    return -(-2 * code_len // hypotheses)


def sweep_time(code_len, hypotheses, dwell_s=1e-3, noncoherent=1):
    return sweep_dwells(code_len, hypotheses) * dwell_s * noncoherent


def bin_offsets(count, dwell_s=1e-3):
    # bins 1/(2T) wide, centred on the expected Doppler
    width = 1 / (2 * dwell_s)
    return [(n - (count - 1) / 2) * width for n in range(count)]


# FRONT END

def wipe_off(ci, cq, carr_phase, w_carr, sub_phase, w_sub):
    # the four products of the thesis's Equation 8-32 per sample:
    # I and Q carrier against in-phase and quadrature subcarrier
    n = np.arange(len(ci), dtype=np.int64)
    theta = (carr_phase + n * w_carr) & MASK32
    psi = (sub_phase + n * w_sub) & MASK32
    k = theta >> 26
    p = psi >> 29
    i_level = 2 * ci.astype(np.int64) - 15
    q_level = 2 * cq.astype(np.int64) - 15
    cos_t = np.array(tables.CARR_COS, dtype=np.int64)[k]
    sin_t = np.array(tables.CARR_SIN, dtype=np.int64)[k]
    bi = (i_level * cos_t + q_level * sin_t + 4) >> 3
    bq = (q_level * cos_t - i_level * sin_t + 4) >> 3
    sub_c = np.array(tables.SUB_C, dtype=np.int64)[p]
    sub_s = np.array(tables.SUB_S, dtype=np.int64)[p]
    return np.stack([bi * sub_c, bq * sub_c, bi * sub_s, bq * sub_s])


def half_chip_sums(products, w_code, code_len, dwells):
    # The local code starts at chip 0 on the first sample and runs on; dwell d
    # covers half chips 2L*d to 2L*(d+1)-1 of it.
    n = np.arange(products.shape[1], dtype=np.int64)
    half = (n * w_code) >> 31
    count = 2 * code_len
    valid = half < count * dwells
    sums = np.zeros((dwells, 4, count), dtype=np.int64)
    dwell, position = np.divmod(half[valid], count)
    for row in range(4):
        np.add.at(sums[:, row, :], (dwell, position), products[row, valid])
    return sums


# CORRELATION

def correlate(sums, chips):
    # w[m] = sum_j c[j] * (h[2j+m] + h[2j+m+1]), indices modulo 2L, so that
    # hypothesis m is a signal delayed by m half chips
    code_len = len(chips)
    signs = 1 - 2 * np.asarray(chips, dtype=np.int64)
    pairs = sums + np.roll(sums, -1, axis=1)
    result = np.zeros((4, 2 * code_len), dtype=np.int64)
    spectrum = np.conj(np.fft.rfft(signs.astype(np.float64)))
    for parity in (0, 1):
        lane = pairs[:, parity::2].astype(np.float64)
        values = np.fft.irfft(np.fft.rfft(lane, axis=1) * spectrum, n=code_len, axis=1)
        result[:, parity::2] = np.rint(values).astype(np.int64)
    return result


# DWELLS

def search_bin(ci, cq, count0, chips, w_carr, w_code, w_sub, carr_phase=0, sub_phase=0,
               dwells=1):
    # Powers of every half-chip hypothesis, added over consecutive dwells of
    # one code period each. The detection carries the sample count at which
    # its first dwell started.
    code_len = len(chips)
    needed = -(-((2 * code_len * dwells) << 31) // w_code)
    if needed > len(ci):
        raise ValueError(f'{dwells} dwells need {needed} samples, {len(ci)} given')
    products = wipe_off(ci[:needed], cq[:needed], carr_phase, w_carr, sub_phase, w_sub)
    sums = half_chip_sums(products, w_code, code_len, dwells)
    power = np.zeros(2 * code_len, dtype=np.int64)
    for dwell in range(dwells):
        w = correlate(sums[dwell], chips)
        power += np.sum(w * w, axis=0)
    best = int(np.argmax(power))
    return {'power': power, 'hypothesis': best, 'peak': int(power[best]),
            'delay_chips': best / 2, 'start_count': count0}
