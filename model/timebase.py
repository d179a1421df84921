import bisect
import math

WINDOW = 25
VERNIER_MODULO = 1024
NOT_JOINED = -128
SOURCES = ("host", "pps", "event0", "event1")
PPS_LATENCY = 2                 # ticks from the firing cycle to the pin
EVENT_DELAY = 2                 # ticks from the sampling tick to the trigger cycle
COUNT_DELAY = 2                 # ticks from the first synchronizer stage to the count
MASK48 = (1 << 48) - 1


# SAMPLE COUNT IN CLK_SYS125

def gray_changes(sample_edges):
    """Times at which the Gray register takes each count, from the clk_smp
    edges: sample_edges[s] is the edge after which the sample counter holds s.
    The register takes s at edge s + 1."""
    return [(time, count) for count, time in enumerate(sample_edges[1:])]


def crossed_counts(tick_edges, changes, last):
    """c(n) for n = 0..last. tick_edges[n] is the time of e_n (n >= 1); changes
    is a sorted list of (time, count) of the Gray register. A change at the
    same instant as a tick counts as after it."""
    times = [time for time, _ in changes]
    counts = [0] * (last + 1)
    for n in range(3, last + 1):
        index = bisect.bisect_left(times, tick_edges[n - COUNT_DELAY]) - 1
        counts[n] = changes[index][1] if index >= 0 else 0
    return counts


# EVENT INPUTS

def sampling_instants(tick_edges, fall_edges, last):
    """Instant g at half tick g: 2k at e_k, 2k+1 at the falling edge after e_k."""
    instants = []
    for k in range(1, last + 1):
        instants += [(2 * k, tick_edges[k]), (2 * k + 1, fall_edges[k])]
    return instants


def event_tags(transitions, instants):
    """Tags of the rising edges of one pin. transitions: sorted (time, level);
    the pin is low before the first. A transition at a sampling instant counts
    as after it."""
    times = [time for time, _ in transitions]
    tags, previous = [], None
    for tag, time in instants:
        index = bisect.bisect_left(times, time) - 1
        level = transitions[index][1] if index >= 0 else 0
        if previous == 0 and level == 1:
            tags.append(tag)
        previous = level
    return tags


# 1PPS

def pps_firings(target, period, last):
    """Firing cycles of an armed generator up to cycle last."""
    firings = []
    while target <= last:
        firings.append(target)
        if period == 0:
            break
        target += period
    return firings


def pps_high(firings, half, width):
    """Half ticks at which the pin is high. Every firing starts a new width
    from its own first half tick, cutting or extending the pulse before it."""
    high = set()
    end = 0
    starts = [2 * (n + PPS_LATENCY) + half for n in firings]
    for index, start in enumerate(starts):
        following = starts[index + 1] if index + 1 < len(starts) else None
        end = start + width
        if following is not None:
            end = min(end, following)
        high.update(range(start, end))
    return high


def arm_is_late(target, arm_cycle):
    """An arm in force from cycle m is late when n_p - m, 48-bit signed, is 0 or less."""
    difference = (target - arm_cycle) & MASK48
    if difference >= 1 << 47:
        difference -= 1 << 48
    return difference <= 0


# CAPTURES

def trigger(source, cycle, half=0):
    """(trigger cycle, source index, tag). For an event, cycle is its
    sampling tick k and the trigger follows at k + 2."""
    index = SOURCES.index(source)
    if source.startswith("event"):
        return (cycle + EVENT_DELAY, index, 2 * cycle + half)
    return (cycle, index, 2 * cycle + half)


def form_records(triggers, counts):
    """Records of the capture windows that close at or before the last cycle
    of counts. triggers: (cycle, source index, tag), any order."""
    records = []
    window = None
    last = len(counts) - 1

    def close(window):
        base = counts[window["start"]]
        vernier, jump = 0, False
        for j in range(1, WINDOW):
            cycle = window["start"] + j
            vernier += counts[cycle] - base
            if counts[cycle] - counts[cycle - 1] not in (0, 1):
                jump = True
        return dict(time_start=window["start"], count_start=base, vernier=vernier % VERNIER_MODULO,
                    jump=jump, sequence=window["sequence"] % 256, missed=min(window["missed"], 255),
                    offsets=list(window["offsets"]))

    sequence = 0
    for cycle, source, tag in sorted(triggers):
        if cycle > last:
            break
        if window is not None and cycle > window["start"] + WINDOW - 1:
            records.append(close(window))
            window = None
        if window is None:
            window = dict(start=cycle, offsets=[NOT_JOINED] * 4, missed=0, sequence=sequence)
            sequence += 1
        if window["offsets"][source] != NOT_JOINED:
            window["missed"] += 1
        else:
            window["offsets"][source] = tag - 2 * window["start"]
    if window is not None and window["start"] + WINDOW - 1 <= last:
        records.append(close(window))
    return records


def record_words(record):
    """The five words the host reads at CAPTURE_TIME_LO to CAPTURE_OFFSETS."""
    offsets = 0
    for index, offset in enumerate(record["offsets"]):
        offsets |= (offset & 0xFF) << (8 * index)
    time_start, count_start = record["time_start"], record["count_start"]
    return [time_start & 0xFFFFFFFF,
            (1 << 31) | (int(record["jump"]) << 30) | (record["vernier"] << 16) | (time_start >> 32),
            count_start & 0xFFFFFFFF,
            (record["missed"] << 24) | (record["sequence"] << 16) | (count_start >> 32),
            offsets]


def parse_words(words):
    """Inverse of record_words."""
    def signed8(value):
        return value - 256 if value >= 128 else value
    return dict(time_start=words[0] | ((words[1] & 0xFFFF) << 32),
                count_start=words[2] | ((words[3] & 0xFFFF) << 32),
                vernier=(words[1] >> 16) & 0x3FF, jump=bool(words[1] >> 30 & 1),
                sequence=(words[3] >> 16) & 0xFF, missed=words[3] >> 24,
                offsets=[signed8((words[4] >> (8 * index)) & 0xFF) for index in range(4)])


# HOST ARITHMETIC

def tick_sample_time(record, samples_per_tick=0.96):
    """Sample time of e_(T0-2), the tick at which the window's first count was
    taken, as the middle of the interval of phases that give the record's V."""
    count_start, vernier = record["count_start"], record["vernier"]
    if samples_per_tick == 0.96:
        return count_start + 1 + (vernier - 275.5) / WINDOW

    # phase f in (0, 1]: c(T0+j) - C0 = ceil(f + j*r) - 1
    def sum_for(phase):
        return sum(math.ceil(phase + j * samples_per_tick) - 1 for j in range(WINDOW))

    steps = sorted({math.ceil(j * samples_per_tick) - j * samples_per_tick for j in range(WINDOW)} | {1.0})
    steps = [step for step in steps if 0 < step <= 1]
    bounds = [0.0] + steps
    matching = []
    for low, high in zip(bounds, bounds[1:]):
        if high > low and sum_for((low + high) / 2) % VERNIER_MODULO == vernier:
            matching.append((low, high))
    if not matching:
        raise ValueError("no phase gives this vernier sum")
    low, high = matching[0][0], matching[-1][1]
    return count_start + 1 + (low + high) / 2


def place_pps(record, second, samples_per_tick=0.96):
    """Arm (n_p, h) that puts the pin edge at the half tick nearest to sample time `second`."""
    tick = record["time_start"] - COUNT_DELAY + (second - tick_sample_time(record, samples_per_tick)) / samples_per_tick
    half_ticks = math.floor(2 * tick + 0.5)
    return half_ticks // 2 - PPS_LATENCY, half_ticks % 2


# FRONT-END SPI FRAME

def spi_frame(length, half, data, miso_word):
    """Pin levels after each clk_sys62 edge k = 0..2HL+2H from E0, and the
    received word. The front end shifts miso_word out in mode 0, its first
    bit from the falling edge of CS_N and each next bit from a falling SCLK."""
    end = 2 * half * length + 2 * half
    cs_n, sclk, mosi = [], [], []
    for edge in range(end + 1):
        cs_n.append(0 if edge < 2 * half * length + half else 1)
        bit = edge // (2 * half)
        high = any(half * (2 * i + 1) <= edge < half * (2 * i + 2) for i in range(length))
        sclk.append(1 if high else 0)
        mosi.append((data >> (length - 1 - bit)) & 1 if bit < length else 0)

    # bit L-1-i is taken at edge H(2i+1); the front end has driven its bit i
    # since the falling edge before, so the word arrives unchanged
    received = 0
    for i in range(length):
        received = (received << 1) | ((miso_word >> (length - 1 - i)) & 1)
    return dict(cs_n=cs_n, sclk=sclk, mosi=mosi, received=received, end=end)
