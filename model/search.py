import math

import numpy as np

from . import tables

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
SAMPLE_RATE = 120e6
CHIP_RATE = 10.23e6

# SIZES
LANES = 19
SLOTS = 5                       # slots per parity, one per cycle after a pair
HYPOTHESES = 2 * SLOTS * LANES  # 190
LEAD_IN = 2                     # pairs before round 0 of a bin
BLOCK = 32
MIN_CODE, MAX_CODE = 64, 16384
MAX_DWELLS = 16
MAX_BINS = 64
CODE_WORD_MIN = 1 << 24
CODE_WORD_MAX = (1 << 32) // 10
PAIR_LEVELS = (-4, 3)

# Budget of the bank and the estimated LUT sites behind its parallelism.
BUDGET = {'luts': 4000, 'ebr': 16, 'mult18': 8}
FIXED_SITES = {
    'oscillators, wipe-off, products': 250,
    'half-chip sums, pairs, requantization': 200,
    'chip counters, code reads, shared register': 150,
    'block-end multiplexer': 250,
    'dwell-sum adders, squares, power, detection': 350,
    'registers, crossings, hand-off': 700,
}
LANE_SITES = {
    'ten slots of 4 x 10 bits': 60,
    'four 10-bit adders': 40,
    'tap multiplexer, write control': 10,
}

# STATES
IDLE, ARMED, SWEEPING, DETECTED, DONE, MISSED, ERROR = range(7)

# REGISTER MAP
SEARCH_BLOCK = 0x0200
SEARCH_CODE = 0x1C000
SEARCH_CODE_WORDS = 2048
REGISTERS = {
    'CONTROL': 0x00, 'STATUS': 0x01, 'ARM_LO': 0x02, 'ARM_HI': 0x03, 'CODE_CFG': 0x04,
    'BINS': 0x05, 'CARR_FIRST': 0x06, 'CARR_STEP': 0x07, 'CODE_FIRST': 0x08, 'CODE_STEP': 0x09,
    'THRESH_LO': 0x0A, 'THRESH_HI': 0x0B, 'HANDOFF': 0x0C, 'HANDOFF_DELAY': 0x0D,
    'DET_HYP': 0x10, 'DET_BIN': 0x11, 'DET_POWER_LO': 0x12, 'DET_POWER_HI': 0x13,
    'DET_START_LO': 0x14, 'DET_START_HI': 0x15, 'DET_END_LO': 0x16, 'DET_END_HI': 0x17,
    'PEAK_HYP': 0x18, 'PEAK_BIN': 0x19, 'PEAK_POWER_LO': 0x1A, 'PEAK_POWER_HI': 0x1B,
}
NAMES = {offset: name for name, offset in REGISTERS.items()}
WRITE_MASKS = {
    'ARM_LO': MASK32, 'ARM_HI': 0xFFFF, 'CODE_CFG': 0x03FF7FFF, 'BINS': 0x3F,
    'CARR_FIRST': MASK32, 'CARR_STEP': MASK32, 'CODE_FIRST': MASK32, 'CODE_STEP': MASK32,
    'THRESH_LO': MASK32, 'THRESH_HI': 0xF, 'HANDOFF': 0x11F, 'HANDOFF_DELAY': 0x3FFFFFFF,
}
RESET_VALUES = {'CODE_CFG': 7 << 20, 'HANDOFF_DELAY': 131072}
CMD_START, CMD_STOP = 1, 2

# channel registers written by a hand-off, in order, before the start command
HANDOFF_ORDER = ('ARM_LO', 'ARM_HI', 'CARR_BASE', 'CODE_BASE', 'SUB_BASE', 'START_CHIP',
                 'START_CFRAC', 'START_SUB', 'START_CARR')


# PARALLELISM AND SWEEP TIME

def parallel_hypotheses(budget=BUDGET):
    fixed = sum(FIXED_SITES.values())
    lane = sum(LANE_SITES.values())
    lanes = (budget['luts'] - fixed) // lane
    return {'fixed_sites': fixed, 'lane_sites': lane, 'lanes': lanes,
            'hypotheses': 2 * SLOTS * lanes}


def rounds(code_len):
    return -(-2 * code_len // HYPOTHESES)


def round_half_chips(code_len, dwells):
    return 2 * dwells * code_len + HYPOTHESES


def bin_half_chips(code_len, dwells):
    return LEAD_IN + rounds(code_len) * round_half_chips(code_len, dwells)


def sweep_time(code_len, dwells, bins, chip_rate=CHIP_RATE):
    return bins * bin_half_chips(code_len, dwells) / (2 * chip_rate)


def bin_count(code_len, doppler=4000.0, chip_rate=CHIP_RATE):
    # bins 1/(2T) wide, centred on zero and reaching the Doppler limit
    width = chip_rate / (2 * code_len)
    return 2 * math.ceil(doppler / width) + 1


def bin_offsets(count, dwell_s=1e-3):
    width = 1 / (2 * dwell_s)
    return [(n - (count - 1) / 2) * width for n in range(count)]


def first_sample(half_chip, w_code):
    # first sample offset whose code phase has reached the half chip
    return -(-(half_chip << 31) // w_code)


# FRONT END

def products(ci, cq, w_carr, w_code):
    # The four terms of the thesis's Equation 8-32 for every sample of a bin,
    # with both oscillators at zero on the first sample.
    n = np.arange(len(ci), dtype=np.int64)
    theta = (n * w_carr) & MASK32
    x = n * w_code
    chip = x >> 32
    fraction = x & MASK32
    psi = (((chip & 1) << 31) + ((3 * fraction) >> 1)) & MASK32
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
    return np.stack([bi * sub_c, bq * sub_c, bi * sub_s, bq * sub_s]), x >> 31


def half_chip_sums(rows, half, count):
    sums = np.zeros((4, count), dtype=np.int64)
    inside = half < count
    for row in range(4):
        np.add.at(sums[row], half[inside], rows[row, inside])
    return sums


def requantize(pairs, shift):
    low, high = PAIR_LEVELS
    return 2 * np.clip(pairs >> shift, low, high) + 1


# CORRELATION

def round_powers(levels, base, signs, dwells):
    # Powers T of the round's hypotheses; levels[row, p] is the requantized
    # pair p of the bin, signs the code as +1 and -1.
    code_len = len(signs)
    per_parity = HYPOTHESES // 2
    total = np.zeros(HYPOTHESES, dtype=np.int64)
    for dwell in range(dwells):
        squares = np.zeros(HYPOTHESES, dtype=np.int64)
        for parity in (0, 1):
            for row in range(4):
                stream = levels[row, base + parity::2]
                start = dwell * code_len
                window = stream[start:start + code_len + per_parity - 1]
                sums = np.correlate(window, signs, 'valid')
                squares[parity::2] += sums * sums
        total += squares >> 4
    return total


# SWEEP

def settings_from(regs):
    cfg = regs.get('CODE_CFG', RESET_VALUES['CODE_CFG'])
    threshold = regs.get('THRESH_LO', 0) | ((regs.get('THRESH_HI', 0) & 0xF) << 32)
    return {
        'arm': regs.get('ARM_LO', 0) | ((regs.get('ARM_HI', 0) & 0xFFFF) << 32),
        'code_len': cfg & 0x7FFF, 'dwells': ((cfg >> 16) & 0xF) + 1,
        'pair_shift': (cfg >> 20) & 0xF, 'code': (cfg >> 24) & 3,
        'bins': (regs.get('BINS', 0) & 0x3F) + 1,
        'carr_first': regs.get('CARR_FIRST', 0), 'carr_step': regs.get('CARR_STEP', 0),
        'code_first': regs.get('CODE_FIRST', 0), 'code_step': regs.get('CODE_STEP', 0),
        'threshold': threshold,
        'handoff_channel': regs.get('HANDOFF', 0) & 0x1F,
        'handoff_enable': bool(regs.get('HANDOFF', 0) & 0x100),
        'handoff_delay': regs.get('HANDOFF_DELAY', RESET_VALUES['HANDOFF_DELAY']),
    }


def bin_words(settings, number):
    w_carr = (settings['carr_first'] + number * settings['carr_step']) & MASK32
    w_code = (settings['code_first'] + number * settings['code_step']) & MASK32
    return w_carr, w_code


def run_sweep(ci, cq, count0, settings, chips, powers=None):
    # One sweep from the armed count over the samples given, the first of
    # which carries count0. chips are the selected code's bits. A list given
    # as powers receives every round's T.
    code_len, dwells = settings['code_len'], settings['dwells']
    result = {'state': SWEEPING, 'detection': None, 'peak': None, 'rounds': []}
    if not MIN_CODE <= code_len <= MAX_CODE:
        result['state'] = ERROR
        return result
    signs = 1 - 2 * np.asarray(chips[:code_len], dtype=np.int64)
    per_round = round_half_chips(code_len, dwells)
    start = settings['arm']
    for number in range(settings['bins']):
        w_carr, w_code = bin_words(settings, number)
        if not CODE_WORD_MIN <= w_code <= CODE_WORD_MAX:
            result['state'] = ERROR
            return result
        half_chips = bin_half_chips(code_len, dwells)
        length = first_sample(half_chips, w_code)
        offset = start - count0
        if offset < 0:
            raise ValueError('the sweep starts before the first sample given')
        available = min(length, len(ci) - offset)
        rows, half = products(ci[offset:offset + available], cq[offset:offset + available],
                              w_carr, w_code)
        sums = half_chip_sums(rows, half, half_chips)
        levels = requantize(sums[:, :-1] + sums[:, 1:], settings['pair_shift'])

        for number_round in range(rounds(code_len)):
            base = LEAD_IN + number_round * per_round
            end_half = base + per_round - 1
            if first_sample(end_half, w_code) >= available:
                return result
            power = round_powers(levels, base, signs, dwells)
            if powers is not None:
                powers.append(power)
            valid = HYPOTHESES * number_round + np.arange(HYPOTHESES) < 2 * code_len
            candidates = np.where(valid, power, -1)
            best = int(np.argmax(candidates))
            entry = {'bin': number, 'round': number_round, 'hypothesis': best,
                     'power': int(power[best])}
            result['rounds'].append(entry)
            if result['peak'] is None or entry['power'] > result['peak']['power']:
                result['peak'] = {'hypothesis': HYPOTHESES * number_round + best,
                                  'bin': number, 'power': entry['power']}
            if entry['power'] > settings['threshold']:
                result['state'] = DETECTED
                result['detection'] = {
                    'hypothesis': HYPOTHESES * number_round + best, 'bin': number,
                    'power': entry['power'],
                    'start': start + first_sample(base + best, w_code),
                    'end': start + first_sample(end_half, w_code),
                    'w_carr': w_carr, 'w_code': w_code}
                return result
        start += length
    result['state'] = DONE
    return result


# HAND-OFF

def handoff(detection, settings):
    # Start registers of a channel for the detected signal at the armed count
    # end + HANDOFF_DELAY, carried forward from the dwell's start count.
    w_carr, w_code = detection['w_carr'], detection['w_code']
    arm = (detection['end'] + settings['handoff_delay']) & MASK48
    delta = (arm - detection['start']) & MASK32
    modulus = settings['code_len'] << 32
    prompt = (w_code * delta) % modulus
    early = (prompt + 4 * w_code) % modulus
    sub = ((((prompt >> 32) & 1) << 31) + ((3 * (prompt & MASK32)) >> 1)) & MASK32
    return {
        'ARM_LO': arm & MASK32, 'ARM_HI': arm >> 32,
        'CARR_BASE': w_carr, 'CODE_BASE': w_code, 'SUB_BASE': (w_code + (w_code >> 1)) & MASK32,
        'START_CHIP': early >> 32, 'START_CFRAC': early & MASK32,
        'START_SUB': sub, 'START_CARR': (w_carr * delta) & MASK32,
    }


def handoff_writes(detection, settings, count):
    from .engine import CHANNEL_BLOCK, CHANNEL_REGISTERS, CHANNEL_WORDS
    channel = settings['handoff_channel']
    values = handoff(detection, settings)
    base = CHANNEL_BLOCK + CHANNEL_WORDS * channel
    writes = [(count, base + CHANNEL_REGISTERS[name], values[name]) for name in HANDOFF_ORDER]
    writes.append((count, base + CHANNEL_REGISTERS['CMD'], CMD_START))
    return writes


# REGISTER VIEW

def report_registers(result, sequence=1):
    state = result['state']
    regs = {name: 0 for name in REGISTERS if name.startswith(('DET_', 'PEAK_'))}
    detection, peak = result['detection'], result['peak']
    if detection is not None:
        regs.update({'DET_HYP': detection['hypothesis'], 'DET_BIN': detection['bin'],
                     'DET_POWER_LO': detection['power'] & MASK32,
                     'DET_POWER_HI': detection['power'] >> 32,
                     'DET_START_LO': detection['start'] & MASK32,
                     'DET_START_HI': (detection['start'] >> 32) & 0xFFFF,
                     'DET_END_LO': detection['end'] & MASK32,
                     'DET_END_HI': (detection['end'] >> 32) & 0xFFFF})
    if peak is not None and state in (DETECTED, DONE):
        regs.update({'PEAK_HYP': peak['hypothesis'], 'PEAK_BIN': peak['bin'],
                     'PEAK_POWER_LO': peak['power'] & MASK32, 'PEAK_POWER_HI': peak['power'] >> 32})
    regs['STATE'] = state
    regs['SEQUENCE'] = sequence & 0xF
    return regs


class Search:
    """Host writes to the bank's registers and code memory, and the sweep they start."""

    def __init__(self):
        self.regs = dict(RESET_VALUES)
        self.memory = np.zeros((4, MAX_CODE), dtype=np.uint8)
        self.start_count = None
        self.settings = None
        self.sequence = 0

    @staticmethod
    def owns(address):
        return (SEARCH_BLOCK <= address < SEARCH_BLOCK + 0x100
                or SEARCH_CODE <= address < SEARCH_CODE + SEARCH_CODE_WORDS)

    def write(self, count, address, data):
        if SEARCH_CODE <= address < SEARCH_CODE + SEARCH_CODE_WORDS:
            offset = address - SEARCH_CODE
            bits = (data >> np.arange(32, dtype=np.int64)) & 1
            self.memory[:, 8 * offset:8 * offset + 8] = bits.reshape(8, 4).T
            return
        name = NAMES.get(address - SEARCH_BLOCK)
        if name == 'CONTROL':
            if data & 3 == CMD_START:
                self.sequence += 1
                self.start_count = count
                self.settings = settings_from(self.regs)
            elif data & 3 == CMD_STOP:
                self.start_count = None
                self.settings = None
        elif name in WRITE_MASKS:
            self.regs[name] = data & WRITE_MASKS[name]

    def reset_sample_domain(self):
        # The sweep ends, but its number stays in STATUS beside state idle,
        # so a host that waits on that number sees the sweep end.
        self.start_count = None
        self.settings = None
        return {'STATE': IDLE, 'SEQUENCE': self.sequence & 0xF}

    def reset_register_domain(self):
        # A lone clk_sys62 reset: the registers return to their reset values,
        # and a sweep started before it runs on without a hand-off. The
        # sequence number is kept, so the next start has a new one.
        self.regs = dict(RESET_VALUES)
        if self.settings is not None:
            self.settings = dict(self.settings, handoff_enable=False)

    def run(self, ci, cq, count0):
        settings = self.settings
        if settings is None:
            return None
        # The bank sees the command a few cycles after the write, so a start
        # within 64 samples of it is missed there too.
        if not 64 <= settings['arm'] - self.start_count < 1 << 47:
            return {'state': MISSED, 'detection': None, 'peak': None, 'rounds': []}
        return run_sweep(ci, cq, count0, settings, self.memory[settings['code']])
