import numpy as np

LANES = 4
MAX_SLIP = 3
BLANK_LATENCY = 16      # samples, bypassed or not


def codes_to_lanes(ci, cq):
    ci = np.asarray(ci, dtype=np.uint8)
    cq = np.asarray(cq, dtype=np.uint8)
    bits = np.arange(LANES, dtype=np.uint8)[:, None]
    return (ci[None, :] >> bits) & 1, (cq[None, :] >> bits) & 1


def lanes_to_codes(rise_bits, fall_bits):
    rise_bits = np.asarray(rise_bits, dtype=np.uint8)
    fall_bits = np.asarray(fall_bits, dtype=np.uint8)
    weights = (1 << np.arange(LANES, dtype=np.uint8))[:, None]
    ci = ((rise_bits & 1) * weights).sum(axis=0).astype(np.uint8)
    cq = ((fall_bits & 1) * weights).sum(axis=0).astype(np.uint8)
    return ci, cq


def _delay(values, count):
    if count == 0:
        return values.copy()
    delayed = np.zeros_like(values)
    delayed[count:] = values[:-count]
    return delayed


def apply_slip(codes, slips):
    ci, cq = codes
    if len(slips) != LANES or any(not 0 <= slip <= MAX_SLIP for slip in slips):
        raise ValueError('one slip of 0..3 per lane')
    rise_bits, fall_bits = codes_to_lanes(ci, cq)

    # The slip registers start empty, so a slipped lane reads 0 first.
    rise_bits = np.stack([_delay(rise_bits[lane], slips[lane]) for lane in range(LANES)])
    fall_bits = np.stack([_delay(fall_bits[lane], slips[lane]) for lane in range(LANES)])
    return lanes_to_codes(rise_bits, fall_bits)


def blank(ci, cq, threshold, pre, post):
    if not 0 <= pre <= BLANK_LATENCY or post < 0:
        raise ValueError(f'pre must lie in 0..{BLANK_LATENCY}, post must not be negative')
    ci = np.asarray(ci, dtype=np.uint8)
    cq = np.asarray(cq, dtype=np.uint8)
    size = len(ci)

    # hits on either rail
    i_level = 2 * ci.astype(np.int64) - 15
    q_level = 2 * cq.astype(np.int64) - 15
    hit = (np.abs(i_level) >= threshold) | (np.abs(q_level) >= threshold)

    # window of pre samples ahead and post samples behind each hit
    marks = np.zeros(size + pre + post + 2, dtype=np.int64)
    where = np.flatnonzero(hit)
    np.add.at(marks, np.maximum(where - pre, 0), 1)
    np.add.at(marks, where + post + 1, -1)
    flag = np.cumsum(marks)[:size] > 0

    return _delay(ci, BLANK_LATENCY), _delay(cq, BLANK_LATENCY), _delay(flag, BLANK_LATENCY)


def input_stats(ci, cq, flag):
    ci = np.asarray(ci, dtype=np.int64)
    cq = np.asarray(cq, dtype=np.int64)
    return {
        'i_counts': [int(value) for value in np.bincount(ci, minlength=16)[:16]],
        'q_counts': [int(value) for value in np.bincount(cq, minlength=16)[:16]],
        'blanked': int(np.count_nonzero(flag)),
    }
