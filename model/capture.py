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


# BLANKER AND STATISTICS WITH SETTINGS PER WINDOW

PRE_MAX = BLANK_LATENCY
POST_MAX = (1 << 16) - 1
THRESHOLD_MAX = 31
WINDOW_DEFAULT = 120000
WINDOW_MIN = 1000
WINDOW_MAX = (1 << 24) - 1
SETTLE = 40             # samples from a write's acknowledge to the sample domain's copy
BLANK_CYCLES = 18       # clk_smp cycles from the capture's count to the channels
SLOTS = 8

# BLANK_CFG, BLANK_POST, STATS_WINDOW
BLANK_CFG = 0x0140
BLANK_POST = 0x0141
STATS_WINDOW = 0x0142
BLANK_REGISTERS = (BLANK_CFG, BLANK_POST, STATS_WINDOW)
RESET_SETTINGS = {'enable': 0, 'threshold': 0, 'pre': 0, 'post': 0, 'window': WINDOW_DEFAULT}


def settings_from_registers(registers):
    cfg = registers.get(BLANK_CFG, 0)
    window = registers.get(STATS_WINDOW, WINDOW_DEFAULT) & WINDOW_MAX
    return {
        'enable': cfg & 1,
        'threshold': (cfg >> 4) & THRESHOLD_MAX,
        'pre': min((cfg >> 16) & 31, PRE_MAX),
        'post': registers.get(BLANK_POST, 0) & POST_MAX,
        'window': max(window, WINDOW_MIN),
    }


def register_values(settings):
    cfg = (settings['enable'] & 1) | (settings['threshold'] << 4) | (settings['pre'] << 16)
    return {BLANK_CFG: cfg, BLANK_POST: settings['post'], STATS_WINDOW: settings['window']}


def plan_windows(size, changes, initial=None):
    """Window starts and the settings of each window over a stream of size samples.

    changes lists (position, settings): the settings reach the sample
    domain's copy at that sample position and are taken at the next window
    start after it. A change within SETTLE samples ahead of a window start
    could be taken there or one window later, so it is refused.
    """
    current = dict(initial or RESET_SETTINGS)
    pending = sorted(changes, key=lambda change: change[0])
    starts, settings = [], []
    start = 0
    cursor = 0
    while start < size:
        while cursor < len(pending) and pending[cursor][0] < start:
            if start - pending[cursor][0] <= SETTLE and start > 0:
                raise ValueError(f'a blanker write at {pending[cursor][0]} lies within {SETTLE} samples '
                                 f'of the window start at {start}')
            current = dict(pending[cursor][1])
            cursor += 1
        starts.append(start)
        settings.append(dict(current))
        start += current['window']
    return starts, settings


def per_sample(size, starts, settings, name):
    values = np.empty(size, dtype=np.int64)
    bounds = starts[1:] + [size]
    for begin, end, chosen in zip(starts, bounds, settings):
        values[begin:end] = chosen[name]
    return values


def blank_flags(ci, cq, starts, settings):
    ci = np.asarray(ci, dtype=np.int64)
    cq = np.asarray(cq, dtype=np.int64)
    size = len(ci)
    if size == 0:
        return np.zeros(0, dtype=bool)
    enable = per_sample(size, starts, settings, 'enable').astype(bool)
    threshold = per_sample(size, starts, settings, 'threshold')
    pre = per_sample(size, starts, settings, 'pre')
    post = per_sample(size, starts, settings, 'post')

    # hits, each with its own window's threshold
    hit = enable & ((np.abs(2 * ci - 15) >= threshold) | (np.abs(2 * cq - 15) >= threshold))
    where = np.flatnonzero(hit)

    # look-ahead: the next hit at or after t lies within pre(t)
    following = np.full(size + 1, np.iinfo(np.int64).max // 2, dtype=np.int64)
    following[where] = where
    following = np.minimum.accumulate(following[::-1])[::-1][:size]
    ahead = following - np.arange(size) <= pre

    # post window: each hit reloads the counter, so its window ends at the
    # next hit at the latest
    behind = np.zeros(size + 1, dtype=np.int64)
    if len(where):
        ends = np.minimum(where + post[where], np.append(where[1:], size))
        ends = np.minimum(ends, size - 1)
        starts_behind = where + 1
        keep = starts_behind <= ends
        np.add.at(behind, starts_behind[keep], 1)
        np.add.at(behind, ends[keep] + 1, -1)
    behind = np.cumsum(behind)[:size] > 0

    return enable & (ahead | behind)


def window_stats(ci, cq, flag, counts, starts):
    """Statistics of every complete window; counts tags each sample."""
    ci = np.asarray(ci, dtype=np.int64)
    cq = np.asarray(cq, dtype=np.int64)
    flag = np.asarray(flag, dtype=bool)
    windows = []
    for sequence, (begin, end) in enumerate(zip(starts, starts[1:])):
        stats = input_stats(ci[begin:end], cq[begin:end], flag[begin:end])
        stats['sequence'] = sequence & 0xFFFF
        stats['end'] = int(counts[end])
        windows.append(stats)
    return windows
