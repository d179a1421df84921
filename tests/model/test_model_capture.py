import itertools

import numpy as np
import pytest

import spec_reference as ref
from model import capture
from model.channel import Channel


def all_code_pairs():
    pairs = np.array(list(itertools.product(range(16), range(16))), dtype=np.uint8)
    return pairs[:, 0].copy(), pairs[:, 1].copy()


# LANE MAPPING

def test_lane_n_carries_bit_n_rising_i_falling_q():
    ci, cq = all_code_pairs()
    rise, fall = capture.codes_to_lanes(ci, cq)
    rise, fall = np.asarray(rise), np.asarray(fall)
    assert rise.shape == (4, 256) and fall.shape == (4, 256)
    for lane in range(4):
        for j in range(256):
            assert int(rise[lane, j]) == (int(ci[j]) >> lane) & 1
            assert int(fall[lane, j]) == (int(cq[j]) >> lane) & 1


def test_lanes_to_codes_assembles_codes():
    ci, cq = all_code_pairs()
    rise = np.array([[(int(c) >> lane) & 1 for c in ci] for lane in range(4)], dtype=np.uint8)
    fall = np.array([[(int(c) >> lane) & 1 for c in cq] for lane in range(4)], dtype=np.uint8)
    out_i, out_q = capture.lanes_to_codes(rise, fall)
    assert [int(v) for v in out_i] == [int(v) for v in ci]
    assert [int(v) for v in out_q] == [int(v) for v in cq]


# SLIP

@pytest.mark.parametrize('slips', [(0, 0, 0, 0), (1, 0, 0, 0), (0, 3, 0, 2), (3, 2, 1, 0), (2, 2, 2, 2)])
def test_slip_delays_each_lane_by_whole_samples(slips):
    rng = np.random.default_rng(sum(s << (2 * i) for i, s in enumerate(slips)))
    ci = rng.integers(0, 16, 300, dtype=np.uint8)
    cq = rng.integers(0, 16, 300, dtype=np.uint8)
    out_i, out_q = capture.apply_slip((ci, cq), list(slips))
    out_i, out_q = np.asarray(out_i), np.asarray(out_q)
    assert out_i.shape == ci.shape and out_q.shape == cq.shape
    for j in range(3, 300):
        expected_i = sum(((int(ci[j - slips[n]]) >> n) & 1) << n for n in range(4))
        expected_q = sum(((int(cq[j - slips[n]]) >> n) & 1) << n for n in range(4))
        assert (int(out_i[j]), int(out_q[j])) == (expected_i, expected_q), j


# LEVELS

@pytest.mark.parametrize('code', range(16))
def test_offset_binary_levels_reach_correlators(code):
    # Constant carrier and subcarrier phase and a constant sample: dump 1
    # holds exactly its span times the wiped product of levels 2c - 15.
    codes = np.zeros((4, 40), dtype=np.uint8)
    other = 15 - code
    ci = np.full(260, code, dtype=np.uint8)
    cq = np.full(260, other, dtype=np.uint8)
    channel = Channel(codes)
    channel.start(arm=100, chip=0, cfrac=1 << 31, sub_phase=6 << 29, carr_phase=13 << 26,
                  w_carr=0, w_code=(1 << 32) - 1, w_sub=0, code_len=40, epochs=1)
    frame = [f for f in channel.run(ci, cq, 0, 1_000_000) if f['type'] == 'dump'][0]
    ya, yb = ref.sideband_products(code, other, 13, 6)
    assert [int(v) for v in frame['acc'][:2]] == [40 * ya[0], 40 * ya[1]]
    assert [int(v) for v in frame['acc'][4:6]] == [40 * yb[0], 40 * yb[1]]

    i_level, q_level = 2 * code - 15, 2 * other - 15
    assert (ref.COS_T[13], ref.SIN_T[13], ref.SUB_C[6], ref.SUB_S[6]) == (8, 30, 2, -5)
    bi = (i_level * 8 + q_level * 30 + 4) >> 3
    bq = (q_level * 8 - i_level * 30 + 4) >> 3
    assert ya == (2 * bi + 5 * bq, -5 * bi + 2 * bq)
    assert yb == (2 * bi - 5 * bq, 2 * bq + 5 * bi)


# BLANKER

def noise_with_pulse(length, pulse_start, pulse_length, seed):
    rng = np.random.default_rng(seed)
    ci = rng.integers(7, 9, length, dtype=np.uint8)
    cq = rng.integers(7, 9, length, dtype=np.uint8)
    ci[pulse_start:pulse_start + pulse_length] = 15
    cq[pulse_start:pulse_start + pulse_length] = 0
    return ci, cq


def find_latency(source, delayed):
    for latency in range(0, 64):
        if np.array_equal(np.asarray(delayed)[latency:], source[:len(source) - latency]):
            return latency
    return None


def test_bypassed_blanker_is_a_pure_delay():
    rng = np.random.default_rng(4)
    ci = rng.integers(0, 16, 400, dtype=np.uint8)
    cq = rng.integers(0, 16, 400, dtype=np.uint8)
    out_i, out_q, flag = capture.blank(ci, cq, 100, 4, 4)
    latency = find_latency(ci, out_i)
    assert latency is not None
    assert find_latency(cq, out_q) == latency
    assert not np.asarray(flag).any()
    assert latency == capture.BLANK_LATENCY


def test_blanker_latency_same_when_active():
    ci, cq = noise_with_pulse(400, 200, 10, 8)
    bypass_i, _, _ = capture.blank(ci, cq, 100, 3, 5)
    latency = find_latency(ci, bypass_i)
    assert latency is not None
    out_i, out_q, flag = capture.blank(ci, cq, 9, 3, 5)
    out_i, out_q, flag = np.asarray(out_i), np.asarray(out_q), np.asarray(flag).astype(bool)
    assert flag.any()
    flagged = set(np.nonzero(flag)[0].tolist())
    pulse = set(range(200 + latency, 210 + latency))
    assert pulse <= flagged
    assert min(flagged) >= 200 + latency - 3 - 1 and max(flagged) <= 209 + latency + 5 + 1
    for j in range(latency, 400):
        if not flag[j]:
            assert (int(out_i[j]), int(out_q[j])) == (int(ci[j - latency]), int(cq[j - latency]))


# INPUT STATISTICS

def test_input_stats_counts_levels_and_blanked():
    rng = np.random.default_rng(9)
    ci = rng.integers(0, 16, 5000, dtype=np.uint8)
    cq = rng.integers(0, 16, 5000, dtype=np.uint8)
    no_flag = np.zeros(5000, dtype=bool)
    stats = capture.input_stats(ci, cq, no_flag)
    assert [int(v) for v in stats['i_counts']] == [int((ci == c).sum()) for c in range(16)]
    assert [int(v) for v in stats['q_counts']] == [int((cq == c).sum()) for c in range(16)]
    assert int(stats['blanked']) == 0

    flag = rng.random(5000) < 0.1
    stats = capture.input_stats(ci, cq, flag)
    assert int(stats['blanked']) == int(flag.sum())
