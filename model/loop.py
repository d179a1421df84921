from .cordic import atan2
from .records import dump_record, tic_record

MASK32 = (1 << 32) - 1
FILTER_BITS = 48          # carrier integrator F
INDICATOR_BITS = 36       # CdLi, SbLi, CrLi
HALF_CYCLE = 1 << 31

# carrier-to-code and carrier-to-subcarrier ratios, 2^-24 units
AID_CODE = 144010         # round(10.23 / 1191.795 * 2^24)
AID_SUB = 216016          # round(15.345 / 1191.795 * 2^24)

# Loop gains for 1 ms dumps, derived in the loop figures record. The host
# starts a channel with the pull-in set and writes the default set once
# carrier lock is reported; both give the same PLL in lock.
DEFAULT_GAINS = {
    'GAIN_PLL_P': 1200,
    'GAIN_PLL_I': 16,
    'GAIN_FLL': 0,
    'GAIN_DLL': 124,
    'GAIN_SLL': 143,
}

PULL_IN_GAINS = dict(DEFAULT_GAINS, GAIN_PLL_P=200, GAIN_FLL=1000)

# Lock thresholds for a scaled prompt noise of 1829 rms per component
# (noise sigma 4 levels, dump shift 4, 1 ms dumps).
DEFAULT_THRESHOLDS = {
    'T_LOSS': 940000,
    'T_SUB': 418000,
    'T_CARR': 418000,
}

DEFAULT_SHIFT = 4

# Code and subcarrier delay check
DELAY_BITS = 27           # d, 2^-27 subcarrier cycle
CHECK_PATIENCE = 256      # dumps of disagreement with subcarrier lock before the slew


def sub_check_register(samples):
    # SUB_CHECK for dumps of this many samples: samples over 64, and the slew
    # word over 4 that moves the subcarrier half a period in one dump
    if samples < 65536:
        raise ValueError('the delay check needs dumps of at least 65,536 samples')
    return int(round(samples / 64)) | (int(round(2 ** 29 / samples)) << 16)

# STATE and record flag bits
RUNNING = 1 << 0
CODE_LOCK = 1 << 1
SUB_LOCK = 1 << 2
CARR_LOCK = 1 << 3
SYNC_A = 1 << 4
SYNC_B = 1 << 5
FLAG_OVERRUN = 1 << 5
FLAG_DISCARDED = 1 << 6
FLAG_LOST = 1 << 7


# FIELD HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def register(regs, name, bits=32, signed=False):
    value = int(regs.get(name, 0)) & ((1 << bits) - 1)
    return wrap(value, bits) if signed else value


# SCALING

def scale(acc, shift, negate):
    # Negation comes before the clamp, so every value stays within 16 bits.
    sign = -1 if negate else 1
    return [sat16(sign * (value >> shift)) for value in acc]


def prompts(a):
    pairs = [(a[i], a[i + 1]) for i in range(0, 16, 2)]
    names = ('Da', 'Pa', 'Db', 'Pb', 'Ea', 'La', 'Eb', 'Lb')
    return dict(zip(names, pairs))


# SECONDARY CODES

def secondary_chips(regs, prefix, length):
    words = [register(regs, f'{prefix}{n}') for n in range(4)]
    return [(words[j // 32] >> (j % 32)) & 1 for j in range(length)]


def transition(prompt, previous):
    return prompt[0] * previous[0] + prompt[1] * previous[1] < 0


def chip_changes(chips):
    # bit i set when chip i differs from chip i-1 (mod M)
    changes = 0
    for i in range(len(chips)):
        changes |= (chips[i] ^ chips[i - 1]) << i
    return changes


def step_candidates(mask, changes, length, t):
    # Candidate i survives when i-1 survived and the chip change from i-1 to
    # i matches the observed transition.
    full = (1 << length) - 1
    rotated = ((mask << 1) | (mask >> (length - 1))) & full
    match = changes if t else ~changes & full
    return rotated & match


def chip_sign(bit):
    return -1 if bit else 1


class Pilot:

    def __init__(self, chips, trivial):
        self.chips = chips
        self.trivial = trivial
        self.changes = chip_changes(chips)
        self.mask = (1 << len(chips)) - 1
        self.index = 0 if trivial else None
        self.previous = None

    @property
    def synchronized(self):
        return self.index is not None

    @property
    def sign(self):
        if self.trivial:
            return 1
        return chip_sign(self.chips[self.index])

    def advance(self, count=1):
        if self.synchronized and not self.trivial:
            self.index = (self.index + count) % len(self.chips)

    def observe(self, prompt):
        if self.synchronized:
            return
        if self.previous is not None:
            t = int(transition(prompt, self.previous))
            self.mask = step_candidates(self.mask, self.changes, len(self.chips), t)
            if self.mask == 0:
                self.mask = (1 << len(self.chips)) - 1
            elif self.mask & (self.mask - 1) == 0:
                self.index = self.mask.bit_length() - 1
        self.previous = prompt

    def record_index(self):
        return self.index if self.synchronized else None


# DISCRIMINATORS

def power(z):
    return z[0] * z[0] + z[1] * z[1]


def dll_discriminator(ea, la, eb, lb):
    early = power(ea) + power(eb)
    late = power(la) + power(lb)
    total = early + late
    if total == 0:
        return 0
    difference = early - late
    magnitude = min(32767, (abs(difference) << 15) // total)
    return magnitude if difference >= 0 else -magnitude


def pll_discriminator(reference, four_quadrant):
    re, im = reference
    if not four_quadrant and re < 0:
        re, im = -re, -im
    return atan2(im << 7, re << 7)


def fll_discriminator(previous, reference, four_quadrant):
    # Folding at dot < 0 kicks the integrator on noisy dumps, so it is used
    # only before secondary synchronization, when the sign is unknown.
    cross = previous[0] * reference[1] - previous[1] * reference[0]
    dot = previous[0] * reference[0] + previous[1] * reference[1]
    if not four_quadrant and dot < 0:
        cross, dot = -cross, -dot
    return atan2(cross >> 11, dot >> 11)


def sll_discriminator(pa, pb):
    # z = pb * conj(pa)
    z = (pb[0] * pa[0] + pb[1] * pa[1], pb[1] * pa[0] - pb[0] * pa[1])
    return atan2(z[1] >> 9, z[0] >> 9) >> 1, z


def combine(pa, pb, sign_a, sign_b):
    return (sign_a * pa[0] + sign_b * pb[0], sign_a * pa[1] + sign_b * pb[1])


# FILTERS AND AIDING

def carrier_filter(integrator, e_phase, e_freq, gains, carr_base):
    integrator = wrap(integrator + gains['GAIN_PLL_I'] * e_phase + gains['GAIN_FLL'] * e_freq,
                      FILTER_BITS)
    w_carr = (carr_base + ((integrator + gains['GAIN_PLL_P'] * e_phase) >> 16)) & MASK32
    return integrator, w_carr


def doppler(w_carr, carr_base):
    return wrap(w_carr - carr_base, 32)


def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def code_word(code_base, dc, aid_code, corr_code):
    return (code_base + rounded_shift(dc * aid_code, 24) + corr_code) & MASK32


def sub_word(sub_base, dc, aid_sub, correction):
    return (sub_base + rounded_shift(dc * aid_sub, 24) + correction) & MASK32


def indicator(state, value):
    return wrap(state + ((value - state) >> 4), INDICATOR_BITS)


# CARRIED OSCILLATOR STATE

def signed_word(value):
    return wrap(value, 32)


def reduce_chip(value, length):
    # subtract 256L down to L where the difference is not negative, which is
    # exact below 512L and leaves the value as it is for L = 0
    for shift in range(8, -1, -1):
        if value >= length << shift:
            value -= length << shift
    return value & 0x3FFF


class CarriedState:
    """The anchor of one channel: the state used for sample P and the words in force from P"""

    def __init__(self, arm, chip, cfrac, sub_phase, carr_phase, w_carr, w_code, w_sub, code_len, **_):
        self.count = arm & MASK32
        self.state = {'chip': chip, 'cfrac': cfrac & MASK32, 'sub_phase': sub_phase & MASK32,
                      'sub_cycles': 0, 'carr_phase': carr_phase & MASK32, 'carr_cycles': 0}
        self.words = (signed_word(w_carr), w_code & MASK32, signed_word(w_sub))
        self.dtheta = 0           # added on the step of sample P
        self.code_len = code_len
        self.advance_pending = None

    def at(self, count):
        distance = (count - self.count) & MASK32
        if distance == 0:
            return dict(self.state)
        w_carr, w_code, w_sub = self.words
        state = self.state
        code = state['cfrac'] + distance * w_code
        subcarrier = state['sub_phase'] + distance * w_sub
        carrier = state['carr_phase'] + self.dtheta + distance * w_carr
        # the wrap that the phase step itself makes is not a cycle
        own = (((state['carr_phase'] + w_carr) & MASK32) + self.dtheta) >> 32
        return {'chip': reduce_chip(state['chip'] + (code >> 32), self.code_len), 'cfrac': code & MASK32,
                'sub_phase': subcarrier & MASK32,
                'sub_cycles': signed_word(state['sub_cycles'] + (subcarrier >> 32)),
                'carr_phase': carrier & MASK32,
                'carr_cycles': signed_word(state['carr_cycles'] + (carrier >> 32) - own)}

    def boundary(self, count, applied, words, dtheta):
        self.settle(count)
        self.state = self.at(count)
        self.count = count & MASK32
        self.dtheta = 0
        if applied:
            self.words = (signed_word(words[0]), words[1] & MASK32, signed_word(words[2]))
            self.dtheta = dtheta & MASK32

    # An advance armed at A moves the anchor to A at the first frame from A on.
    def advance(self, arm, chip, cfrac, sub_phase, sub_cycles, carr_phase, carr_cycles):
        self.advance_pending = dict(arm=arm, chip=chip, cfrac=cfrac, sub_phase=sub_phase,
                                    sub_cycles=sub_cycles, carr_phase=carr_phase,
                                    carr_cycles=carr_cycles)

    def release(self, frozen, advance):
        # The channel stands still from V + 1 to R - 1, so the anchor jumps there.
        self.settle(frozen + 1)
        distance = (frozen + 1 - self.count) & MASK32
        if distance:
            self.state = self.at(frozen + 1)
            self.dtheta = 0
        self.count = (frozen + 1 + advance) & MASK32
        step = self.advance_pending
        if step is not None:
            skipped = step['arm'] - frozen - 1
            if 0 <= skipped <= 2:
                step['arm'] += advance
            elif 3 <= skipped <= advance + 2:
                step['arm'] += 1 << 32

    def settle(self, count):
        step = self.advance_pending
        if step is None or count < step['arm']:
            return
        self.advance_pending = None
        before = self.at(step['arm'] - 1)
        code = before['cfrac'] + (step['cfrac'] & MASK32)
        subcarrier = before['sub_phase'] + (step['sub_phase'] & MASK32)
        carrier = before['carr_phase'] + (step['carr_phase'] & MASK32)
        self.state = {'chip': reduce_chip(before['chip'] + step['chip'] + (code >> 32), self.code_len),
                      'cfrac': code & MASK32, 'sub_phase': subcarrier & MASK32,
                      'sub_cycles': signed_word(before['sub_cycles'] + step['sub_cycles'] + (subcarrier >> 32)),
                      'carr_phase': carrier & MASK32,
                      'carr_cycles': signed_word(before['carr_cycles'] + step['carr_cycles'] + (carrier >> 32))}
        self.count = step['arm'] & MASK32
        self.dtheta = 0

    def tic(self, count):
        self.settle(count)
        return self.at(count)


# CHANNEL

class LoopChannel:

    def __init__(self, channel, regs):
        self.channel = channel
        self.regs = dict(regs)
        self.running = False
        self.lost = False
        self.index = 0
        self.overruns = 0
        self.words = (0, 0, 0)
        self.pending = self.slewing = False
        # the anchor RAM powers up cleared
        self.carried = CarriedState(0, 0, 0, 0, 0, 0, 0, 0, 0)
        self.code_li = self.sub_li = self.carr_li = 0
        self.sub_lock = self.carr_lock = False
        self.pilots = None
        self.discriminators = {}

    # START AND STOP

    def start(self):
        regs = self.regs
        code_cfg = register(regs, 'CODE_CFG')
        self.code_len = code_cfg & 0x7FFF
        self.epochs = ((code_cfg >> 16) & 0xF) + 1
        self.shift = (code_cfg >> 24) & 0xF
        self.carr_base = register(regs, 'CARR_BASE')
        self.code_base = register(regs, 'CODE_BASE')
        self.sub_base = register(regs, 'SUB_BASE')
        self.aid_code = register(regs, 'AID_CODE', 18)
        self.aid_sub = register(regs, 'AID_SUB', 18)

        # secondary sequences
        sec_cfg = register(regs, 'SEC_CFG')
        self.pilots = []
        for prefix, length in (('SEC_A', sec_cfg & 0x7F), ('SEC_B', (sec_cfg >> 8) & 0x7F)):
            trivial = length <= 1 or self.epochs > 1
            chips = [] if trivial else secondary_chips(regs, prefix, length)
            self.pilots.append(Pilot(chips, trivial))
        self.synchronized = self.pilots[0].synchronized and self.pilots[1].synchronized

        # loop state
        self.running = True
        self.lost = False
        self.first = True
        self.pending = False
        self.integrator = 0
        self.previous_reference = None
        self.words = (self.carr_base, self.code_base, self.sub_base)
        # twice the loss threshold, so one weak first dump does not end the channel
        self.code_li = wrap(register(regs, 'T_LOSS', signed=True) << 5, INDICATOR_BITS)
        self.beginning = True
        self.sub_li = 0
        self.carr_li = 0
        self.sub_lock = self.carr_lock = False
        self.index = 0
        self.discriminators = {}
        self._start_delay()

        arm = (register(regs, 'ARM_HI', 16) << 32) | register(regs, 'ARM_LO')
        message = {'arm': arm, 'chip': register(regs, 'START_CHIP', 14),
                   'cfrac': register(regs, 'START_CFRAC'), 'sub_phase': register(regs, 'START_SUB'),
                   'carr_phase': register(regs, 'START_CARR'), 'w_carr': self.carr_base,
                   'w_code': self.code_base, 'w_sub': self.sub_base, 'code_len': self.code_len,
                   'epochs': self.epochs}
        self.carried = CarriedState(**message)
        return message

    # The run begins at the channel's first frame, or at a clock-loss release
    # that finds the start fired, with the T_LOSS in force then.
    def begin(self):
        self.code_li = wrap(register(self.regs, 'T_LOSS', signed=True) << 5, INDICATOR_BITS)
        self.beginning = False

    def stop(self):
        self.running = False

    def _start_delay(self):
        # d = psi - 1.5 * prompt code phase, the prompt lying 4 code words behind
        # the early replica that START_CHIP and START_CFRAC give
        regs = self.regs
        twice = (2 * register(regs, 'START_SUB') - 3 * register(regs, 'START_CFRAC')
                 + 12 * self.code_base - (register(regs, 'START_CHIP', 14) << 32))
        self.delay = (twice >> 6) & ((1 << DELAY_BITS) - 1)
        self.disagreements = 0
        self.slewing = False

    # FLAGS

    @property
    def tracking(self):
        return self.running and not self.lost

    def lock_bits(self):
        if not self.tracking:
            return 0
        bits = CODE_LOCK
        if self.sub_lock:
            bits |= SUB_LOCK
        if self.carr_lock:
            bits |= CARR_LOCK
        if self.pilots[0].synchronized:
            bits |= SYNC_A
        if self.pilots[1].synchronized:
            bits |= SYNC_B
        return bits

    def flags(self, frame, discarded=False):
        # record flags are the STATE bits 1..5 moved down by one
        flags = self.lock_bits() >> 1
        if frame.get('overrun'):
            flags |= FLAG_OVERRUN
        if discarded:
            flags |= FLAG_DISCARDED
        if frame.get('lost'):
            flags |= FLAG_LOST
        return flags

    def record_indices(self):
        if not self.tracking:
            return None, None
        return self.pilots[0].record_index(), self.pilots[1].record_index()

    @property
    def state(self):
        running = RUNNING if self.running else 0
        return {'STATE': running | self.lock_bits() | ((self.index & 0xFF) << 8),
                'CARR_WORD': self.words[0], 'CODE_WORD': self.words[1], 'SUB_WORD': self.words[2],
                'CODE_LI': (self.code_li >> 4) & MASK32, 'SUB_LI': (self.sub_li >> 4) & MASK32,
                'CARR_LI': (self.carr_li >> 4) & MASK32, 'CH_OVERRUNS': self.overruns}

    # RECORDS

    def _count_overrun(self, frame):
        if frame.get('overrun'):
            self.overruns = min(0xFFFF, self.overruns + 1)

    # A channel that the engine does not count as running can still run in
    # the sample domain, where the carried state no longer follows it, so its
    # TIC frame writes no record.
    def tic_record(self, frame):
        self._count_overrun(frame)
        if not self.running:
            return None
        return tic_record(dict(frame, **self.carried.tic(frame['count'])), self.flags(frame))

    def process_dump(self, frame):
        self._count_overrun(frame)
        # the update due at this boundary is the last one sent
        self.carried.boundary(frame['count'], frame.get('applied'), self.words,
                              HALF_CYCLE if self.pending or self.slewing else 0)
        self.index = frame['index'] & 0xFF
        if not self.tracking:
            return dump_record(frame, self.flags(frame), None, None), None
        update = self._track(frame)
        sec_a, sec_b = self.record_indices()
        return dump_record(frame, self.flags(frame), sec_a, sec_b), update

    def discard_dump(self, frame):
        # A dump that holds samples of a clock loss is recorded and not tracked.
        self._count_overrun(frame)
        self.carried.boundary(frame['count'], frame.get('applied'), self.words,
                              HALF_CYCLE if self.pending or self.slewing else 0)
        self.index = frame['index'] & 0xFF
        sec_a, sec_b = self.record_indices()
        return dump_record(frame, self.flags(frame, discarded=True), sec_a, sec_b)

    # TRACKING STEPS

    def _track(self, frame):
        gains = {name: register(self.regs, name, 16, signed=True)
                 for name in ('GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL')}
        thresholds = {name: register(self.regs, name, signed=True)
                      for name in ('T_LOSS', 'T_SUB', 'T_CARR')}
        a = self._scale(frame['acc'])
        p = prompts(a)
        turning = self._secondary(p)
        dtheta = self._half_cycle(a, turning)
        e_code, e_phase, e_freq, e_sub, z, reference = self._discriminators(p)
        words = self._filters(gains, e_code, e_phase, e_freq, e_sub)
        self._indicators(p, z, reference)
        if not self._lock_states(thresholds):
            return None
        words = self._delay_check(words)
        if self.slewing:
            dtheta = HALF_CYCLE
        self.words = words
        return {'target': (frame['index'] + 2) & 0xFF, 'w_carr': words[0], 'w_code': words[1],
                'w_sub': words[2], 'dtheta': dtheta}

    def _scale(self, acc):
        a = scale(acc, self.shift, self.pending)
        self.pending = False
        return a

    def _secondary(self, p):
        # Returns True at the dump where the channel turns synchronized. The
        # two pilots' sequences are aligned, so two single candidates that
        # disagree are both wrong and both searches restart.
        pilot_a, pilot_b = self.pilots
        if self.synchronized:
            pilot_a.advance()
            pilot_b.advance()
            return False
        for pilot, name in ((pilot_a, 'Pa'), (pilot_b, 'Pb')):
            if pilot.synchronized:
                pilot.advance()
                pilot.previous = p[name]
            else:
                pilot.observe(p[name])
        if (pilot_a.synchronized and pilot_b.synchronized and not pilot_a.trivial
                and not pilot_b.trivial and pilot_a.index != pilot_b.index):
            for pilot in self.pilots:
                pilot.index = None
                pilot.mask = (1 << len(pilot.chips)) - 1
        self.synchronized = pilot_a.synchronized and pilot_b.synchronized
        return self.synchronized

    def _half_cycle(self, a, turning):
        # The step lands at dump k+2, so the next dump is negated here. The
        # turning dump itself is used as formed.
        if not turning:
            return 0
        p = prompts(a)
        pc = combine(p['Pa'], p['Pb'], self.pilots[0].sign, self.pilots[1].sign)
        if pc[0] >= 0:
            return 0
        self.pending = True
        return HALF_CYCLE

    def _discriminators(self, p):
        e_code = dll_discriminator(p['Ea'], p['La'], p['Eb'], p['Lb'])
        e_sub, z = 0, (0, 0)
        if self.synchronized:
            sign_a, sign_b = self.pilots[0].sign, self.pilots[1].sign
            pa = (sign_a * p['Pa'][0], sign_a * p['Pa'][1])
            pb = (sign_b * p['Pb'][0], sign_b * p['Pb'][1])
            reference = (pa[0] + pb[0], pa[1] + pb[1])
            e_sub, z = sll_discriminator(pa, pb)
        else:
            reference = p['Pa']
        e_phase = pll_discriminator(reference, self.synchronized)
        e_freq = 0
        if not self.first:
            e_freq = fll_discriminator(self.previous_reference, reference, self.synchronized)
        self.previous_reference = reference
        self.first = False
        self.discriminators = {'e_code': e_code, 'e_phase': e_phase, 'e_freq': e_freq,
                               'e_sub': e_sub}
        return e_code, e_phase, e_freq, e_sub, z, reference

    def _filters(self, gains, e_code, e_phase, e_freq, e_sub):
        self.integrator, w_carr = carrier_filter(self.integrator, e_phase, e_freq, gains,
                                                 self.carr_base)
        dc = doppler(w_carr, self.carr_base)
        corr_code = rounded_shift(gains['GAIN_DLL'] * e_code, 16)
        w_code = code_word(self.code_base, dc, self.aid_code, corr_code)
        if self.synchronized:
            w_sub = sub_word(self.sub_base, dc, self.aid_sub, rounded_shift(gains['GAIN_SLL'] * e_sub, 16))
        else:
            w_sub = sub_word(self.sub_base, dc, self.aid_sub, corr_code + (corr_code >> 1))
        return w_carr, w_code, w_sub

    def _indicators(self, p, z, reference):
        self.code_li = indicator(self.code_li, power(p['Pa']) + power(p['Pb']))
        if self.synchronized:
            self.sub_li = indicator(self.sub_li, 4 * z[0])
        self.carr_li = indicator(self.carr_li, reference[0] ** 2 - reference[1] ** 2)

    @property
    def check_samples(self):
        return register(self.regs, 'SUB_CHECK') & 0xFFFF

    @property
    def delays_agree(self):
        if not self.check_samples:
            return True
        top = self.delay >> (DELAY_BITS - 2)
        return top in (0, 3)

    def _lock_states(self, thresholds):
        if (self.code_li >> 4) < thresholds['T_LOSS']:
            self.lost = True
            self.sub_lock = self.carr_lock = self.slewing = False
            return False
        agree = self.delays_agree
        self.sub_lock = (self.sub_li >> 4) > thresholds['T_SUB']
        self.carr_lock = self.sub_lock and (self.carr_li >> 4) > thresholds['T_CARR'] and agree

        # A subcarrier that stays half a period from the code estimate is
        # slewed there in one dump, and the carrier steps half a cycle with it.
        # The count holds over dumps without subcarrier lock, which come and go
        # near the threshold at low C/N0.
        self.slewing = False
        if agree:
            self.disagreements = 0
        elif self.sub_lock:
            if self.disagreements == CHECK_PATIENCE - 1:
                self.slewing = True
                self.disagreements = 0
            else:
                self.disagreements += 1
        return True

    def _delay_check(self, words):
        w_carr, w_code, w_sub = words
        if self.slewing:
            w_sub = (w_sub + (((register(self.regs, 'SUB_CHECK') >> 16) & 0x1FFF) << 2)) & MASK32
        rate = wrap(2 * w_sub - 3 * w_code, 18)
        self.delay = (self.delay + rate * self.check_samples) & ((1 << DELAY_BITS) - 1)
        return w_carr, w_code, w_sub

    # CLOCK LOSS

    def resume(self):
        # The front end retunes with an unknown phase, and the engine cannot
        # tell whether the advance passed one more code epoch, so carrier and
        # subcarrier lock, their indicators, the carrier reference and every
        # secondary search restart. Code lock, the integrator and a pending
        # half-cycle negation stay.
        self.sub_li = 0
        self.carr_li = 0
        self.sub_lock = self.carr_lock = False
        self.first = True
        for pilot in self.pilots:
            pilot.previous = None
            if not pilot.trivial:
                pilot.index = None
                pilot.mask = (1 << len(pilot.chips)) - 1
        self.synchronized = self.pilots[0].synchronized and self.pilots[1].synchronized
