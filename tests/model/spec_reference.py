import math

MASK32 = (1 << 32) - 1
HALF_CYCLE = 1 << 31


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


# TABLES

def carrier_tables():
    cos_t = [round(31 * math.cos(2 * math.pi * (k + 0.5) / 64)) for k in range(64)]
    sin_t = [round(31 * math.sin(2 * math.pi * (k + 0.5) / 64)) for k in range(64)]
    return cos_t, sin_t


COS_T, SIN_T = carrier_tables()
SUB_C = [5, 2, -2, -5, -5, -2, 2, 5]
SUB_S = [2, 5, 5, 2, -2, -5, -5, -2]
CORDIC_T = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


# SAMPLE PATH

def level(code):
    return 2 * code - 15


def sideband_products(ci, cq, theta_index, sub_index):
    """Return (ya, yb) as complex integer pairs for one sample."""
    i_level, q_level = level(ci), level(cq)
    cos_v, sin_v = COS_T[theta_index], SIN_T[theta_index]
    bi = (i_level * cos_v + q_level * sin_v + 4) >> 3
    bq = (q_level * cos_v - i_level * sin_v + 4) >> 3
    c, s = SUB_C[sub_index], SUB_S[sub_index]
    ya = (bi * c - bq * s, bi * s + bq * c)
    yb = (bi * c + bq * s, bq * c - bi * s)
    return ya, yb


def step_phase(phase, word, cycles):
    """One NCO step of a 32-bit phase with a signed word and its cycle count."""
    word = signed(word, 32)
    new = (phase + word) & MASK32
    if word >= 0 and new < phase:
        cycles += 1
    elif word < 0 and new > phase:
        cycles -= 1
    return new, cycles


# CHANNEL

class ReferenceChannel:
    """Sample-by-sample channel in plain Python.

    The dump boundary is placed where the prompt replica reads chip 0, 4
    samples after the first sample whose early chip is 0 (5 samples after
    the sample whose step made the wrap).
    """

    def __init__(self, codes, channel=0):
        self.codes = [list(map(int, row)) for row in codes]
        self.channel = channel
        self.running = False
        self.pending_command = None
        self.pending_update = None
        self.pending_advance = None
        self.overrun = False
        self.position = None

    def start(self, arm, chip, cfrac, sub_phase, carr_phase, w_carr, w_code, w_sub,
              code_len, epochs):
        # a start that reaches a running channel stops it at once
        if self.running:
            self.running = False
            self.pending_update = None
            self.pending_advance = None
        self.pending_command = dict(kind='start', arm=arm, chip=chip, cfrac=cfrac, sub_phase=sub_phase,
                                  carr_phase=carr_phase, w_carr=w_carr, w_code=w_code,
                                  w_sub=w_sub, code_len=code_len, epochs=epochs)

    def stop(self, arm):
        # one command slot: a second command replaces a pending one
        self.pending_command = dict(kind='stop', arm=arm)

    def update(self, target, w_carr, w_code, w_sub, dtheta):
        if not self.running:
            return
        if self.pending_advance is not None:
            self.overrun = True
            return
        if ((self.index - target) & 0xFF) < 128:
            # one slot: the late update's words have emptied it
            self.overrun = True
            self.pending_update = None
            return
        self.pending_update = dict(target=target & 0xFF, w_carr=w_carr, w_code=w_code,
                                   w_sub=w_sub, dtheta=dtheta)

    def advance(self, arm, chip, cfrac, sub_phase, sub_cycles, carr_phase, carr_cycles):
        if not self.running:
            return
        if arm <= self.position or self.pending_advance is not None:
            self.overrun = True
            return
        if self.pending_update is not None:
            self.overrun = True
            self.pending_update = None
        self.pending_advance = dict(arm=arm, chip=chip, cfrac=cfrac, sub_phase=sub_phase,
                                    sub_cycles=sub_cycles, carr_phase=carr_phase,
                                    carr_cycles=carr_cycles)

    def _load(self, msg):
        self.running = True
        self.chip = msg['chip']
        self.cfrac = msg['cfrac'] & MASK32
        self.psi = msg['sub_phase'] & MASK32
        self.theta = msg['carr_phase'] & MASK32
        self.sub_cycles = 0
        self.carr_cycles = 0
        self.w_carr = msg['w_carr']
        self.w_code = msg['w_code'] & MASK32
        self.w_sub = msg['w_sub']
        self.code_len = msg['code_len']
        self.epochs = msg['epochs']
        self.index = 0
        self.epoch_count = 0
        self.boundaries = []
        self.history = [None] * 8
        self.acc = [0] * 16
        self.pending_update = None
        self.pending_advance = None

    def run(self, ci, cq, count0, tic_period, blank=None):
        frames = []
        self.position = count0 + len(ci)
        for offset in range(len(ci)):
            count = count0 + offset
            command = self.pending_command
            if command is not None and count == command['arm']:
                if command['kind'] == 'start':
                    self._load(command)
                else:
                    self.running = False
                    self.pending_advance = None
                self.pending_command = None
            if not self.running:
                continue
            blanked = blank is not None and bool(blank[offset])
            frames.extend(self._sample(int(ci[offset]), int(cq[offset]), count, tic_period, blanked))
        return frames

    def _sample(self, ci, cq, count, tic_period, blanked=False):
        frames = []
        dtheta = 0

        # dump boundary
        if self.boundaries and self.boundaries[0] == count:
            self.boundaries.pop(0)
            if self.index >= 1:
                frames.append({'type': 'dump', 'channel': self.channel, 'index': self.index & 0xFF,
                               'count': count, 'acc': list(self.acc), 'overrun': self.overrun})
                self.overrun = False
            self.index += 1
            self.acc = [0] * 16
            update = self.pending_update
            if update is not None and update['target'] == self.index & 0xFF:
                self.w_carr = update['w_carr']
                self.w_code = update['w_code'] & MASK32
                self.w_sub = update['w_sub']
                dtheta = update['dtheta']
                self.pending_update = None

        # TIC latch
        if count % tic_period == 0:
            frames.append({'type': 'tic', 'channel': self.channel, 'index': self.index & 0xFF,
                           'count': count, 'chip': self.chip, 'cfrac': self.cfrac,
                           'sub_phase': self.psi, 'sub_cycles': self.sub_cycles,
                           'carr_phase': self.theta, 'carr_cycles': self.carr_cycles,
                           'overrun': self.overrun})
            self.overrun = False

        # correlators
        early_bits = [self.codes[m][self.chip] for m in range(4)]
        prompt_bits = self.history[-4]
        late_bits = self.history[-8]
        if self.index >= 1:
            if prompt_bits is None or late_bits is None:
                raise ValueError('delay line read before it was filled in a latched dump')
            ya, yb = sideband_products(ci, cq, self.theta >> 26, self.psi >> 29)
            chip = lambda bit: 1 - 2 * bit
            terms = [
                (0, ya, chip(prompt_bits[0])), (2, ya, chip(prompt_bits[1])),
                (4, yb, chip(prompt_bits[2])), (6, yb, chip(prompt_bits[3])),
                (8, ya, chip(early_bits[1])), (10, ya, chip(late_bits[1])),
                (12, yb, chip(early_bits[3])), (14, yb, chip(late_bits[3])),
            ]
            for slot, product, value in terms:
                if not blanked:
                    self.acc[slot] += product[0] * value
                    self.acc[slot + 1] += product[1] * value
        self.history = self.history[1:] + [early_bits]

        # oscillator step, or the advance in its place
        advance = self.pending_advance
        if advance is not None and count == advance['arm'] - 1:
            self.pending_advance = None
            total = self.theta + (advance['carr_phase'] & MASK32)
            self.theta = total & MASK32
            self.carr_cycles += signed(advance['carr_cycles'], 32) + (total >> 32)
            total = self.psi + (advance['sub_phase'] & MASK32)
            self.psi = total & MASK32
            self.sub_cycles += signed(advance['sub_cycles'], 32) + (total >> 32)
            total = self.cfrac + (advance['cfrac'] & MASK32)
            self.cfrac = total & MASK32
            self.chip = (self.chip + advance['chip'] + (total >> 32)) % self.code_len
            return frames
        self.theta, self.carr_cycles = step_phase(self.theta, self.w_carr, self.carr_cycles)
        self.theta = (self.theta + dtheta) & MASK32
        self.psi, self.sub_cycles = step_phase(self.psi, self.w_sub, self.sub_cycles)
        total = self.cfrac + self.w_code
        self.cfrac = total & MASK32
        if total >> 32:
            self.chip += 1
            if self.chip == self.code_len:
                self.chip = 0
                self.epoch_count += 1
                if self.epoch_count % self.epochs == 0:
                    self.boundaries.append(count + 5)
        return frames


def closed_form_carrier(theta0, word, steps):
    total = theta0 + signed(word, 32) * steps
    return total & MASK32, total >> 32


def closed_form_code(chip0, cfrac0, word, steps, code_len):
    total = cfrac0 + word * steps
    carries = total >> 32
    return (chip0 + carries) % code_len, total & MASK32, carries


# RECORDS

def record_header(kind, channel, length, index, flags):
    return (kind << 28) | (channel << 23) | (length << 16) | ((index & 0xFF) << 8) | (flags & 0xFF)


def dump_record(channel, index, count, acc, flags, sec_a, sec_b):
    words = [record_header(1, channel, 11, index, flags),
             count & MASK32,
             ((count >> 32) & 0xFFFF) | ((sec_a & 0xFF) << 16) | ((sec_b & 0xFF) << 24)]
    words += [value & MASK32 for value in acc[:8]]
    return words


def tic_record(channel, index, count, chip, cfrac, sub_phase, sub_cycles, carr_phase,
               carr_cycles, flags):
    return [record_header(2, channel, 8, index, flags),
            count & MASK32,
            ((count >> 32) & 0xFFFF) | ((chip & 0x3FFF) << 16),
            cfrac & MASK32, sub_phase & MASK32, sub_cycles & MASK32,
            carr_phase & MASK32, carr_cycles & MASK32]


# LOOP ENGINE

def cordic_atan2(y, x):
    if x == 0 and y == 0:
        return 0
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_T[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_T[i]
    return signed(z, 16)


def dll_error(p_early, p_late):
    total = p_early + p_late
    if total == 0:
        return 0
    difference = p_early - p_late
    magnitude = min(32767, (abs(difference) << 15) // total)
    return magnitude if difference >= 0 else -magnitude


def power(value):
    return value[0] * value[0] + value[1] * value[1]


def scaled(value, sign):
    return (value[0] * sign, value[1] * sign)


class ReferenceLoop:
    """Loop engine of one channel, one dump at a time."""

    def __init__(self, channel, regs):
        self.channel = channel
        self.regs = {name: value & MASK32 for name, value in regs.items()}

    def reg(self, name):
        return self.regs.get(name, 0)

    def start(self):
        cfg = self.reg('CODE_CFG')
        self.code_len = cfg & 0x7FFF
        self.epochs = ((cfg >> 16) & 0xF) + 1
        sec = self.reg('SEC_CFG')
        self.sec_len = {'a': sec & 0x7F, 'b': (sec >> 8) & 0x7F}
        self.sec_chips = {}
        for pilot, base in (('a', 'SEC_A'), ('b', 'SEC_B')):
            words = [self.reg(f'{base}{i}') for i in range(4)]
            self.sec_chips[pilot] = [(words[j // 32] >> (j % 32)) & 1 for j in range(128)]
        self.sync = {}
        self.sec_index = {}
        self.mask = {}
        self.prev_prompt = {}
        for pilot in 'ab':
            length = self.sec_len[pilot]
            self.sync[pilot] = length <= 1 or self.epochs > 1
            self.sec_index[pilot] = None
            self.mask[pilot] = [True] * max(length, 1)
        self.was_synced = False
        self.half_pending = False
        self.first = True
        self.r_prev = None
        self.integrator = 0
        self.code_li = signed(self.reg('T_LOSS'), 32) << 5
        self.sub_li = 0
        self.carr_li = 0
        self.code_lock = True
        self.sub_lock = False
        self.carr_lock = False
        self.last_index = 0
        self.w_carr = self.reg('CARR_BASE')
        self.w_code = self.reg('CODE_BASE')
        self.w_sub = self.reg('SUB_BASE')
        arm = self.reg('ARM_LO') | ((self.reg('ARM_HI') & 0xFFFF) << 32)
        return dict(arm=arm, chip=self.reg('START_CHIP') & 0x3FFF, cfrac=self.reg('START_CFRAC'),
                    sub_phase=self.reg('START_SUB'), carr_phase=self.reg('START_CARR'),
                    w_carr=self.w_carr, w_code=self.w_code, w_sub=self.w_sub,
                    code_len=self.code_len, epochs=self.epochs)

    def gain(self, name):
        return signed(self.reg(name), 16)

    def _trivial(self, pilot):
        return self.sec_len[pilot] <= 1 or self.epochs > 1

    def _observe(self, pilot, prompt):
        length = self.sec_len[pilot]
        chips = self.sec_chips[pilot]
        if self._trivial(pilot):
            return
        if self.sync[pilot]:
            self.sec_index[pilot] = (self.sec_index[pilot] + 1) % length
        elif not self.first:
            prev = self.prev_prompt[pilot]
            transition = prompt[0] * prev[0] + prompt[1] * prev[1] < 0
            old = self.mask[pilot]
            new = [old[(i - 1) % length]
                   and ((chips[i] ^ chips[(i - 1) % length]) == transition)
                   for i in range(length)]
            survivors = [i for i in range(length) if new[i]]
            if len(survivors) == 1:
                self.sync[pilot] = True
                self.sec_index[pilot] = survivors[0]
            elif not survivors:
                new = [True] * length
            self.mask[pilot] = new
        self.prev_prompt[pilot] = prompt

    def _agree(self):
        # both pilots resolved on different indices: one followed a wrong transition
        if self.was_synced or self._trivial('a') or self._trivial('b'):
            return
        if not (self.sync['a'] and self.sync['b']):
            return
        if self.sec_index['a'] == self.sec_index['b']:
            return
        for pilot in 'ab':
            self.sync[pilot] = False
            self.sec_index[pilot] = None
            self.mask[pilot] = [True] * self.sec_len[pilot]

    def _sign(self, pilot):
        if self._trivial(pilot) or not self.sync[pilot]:
            return 1
        return 1 - 2 * self.sec_chips[pilot][self.sec_index[pilot]]

    def process_dump(self, frame):
        shift = (self.reg('CODE_CFG') >> 24) & 0xF
        if self.half_pending:
            a = [sat16(-(value >> shift)) for value in frame['acc']]
            self.half_pending = False
        else:
            a = [sat16(value >> shift) for value in frame['acc']]
        pa, pb = (a[2], a[3]), (a[6], a[7])
        ea, la, eb, lb = (a[8], a[9]), (a[10], a[11]), (a[12], a[13]), (a[14], a[15])

        self._observe('a', pa)
        self._observe('b', pb)
        self._agree()
        sign_a, sign_b = self._sign('a'), self._sign('b')
        synced = self.sync['a'] and self.sync['b']
        pa_s, pb_s = scaled(pa, sign_a), scaled(pb, sign_b)
        pc = (pa_s[0] + pb_s[0], pa_s[1] + pb_s[1])
        dtheta = 0
        if synced and not self.was_synced and pc[0] < 0:
            dtheta = HALF_CYCLE
            self.half_pending = True
        self.was_synced = synced

        # discriminators
        e_code = dll_error(power(ea) + power(eb), power(la) + power(lb))
        if synced:
            e_phase = cordic_atan2(pc[1] << 7, pc[0] << 7)
            r = pc
        else:
            re, im = pa
            if re < 0:
                re, im = -re, -im
            e_phase = cordic_atan2(im << 7, re << 7)
            r = pa
        if self.first:
            e_freq = 0
        else:
            cross = self.r_prev[0] * r[1] - self.r_prev[1] * r[0]
            dot = self.r_prev[0] * r[0] + self.r_prev[1] * r[1]
            if not synced and dot < 0:
                cross, dot = -cross, -dot
            e_freq = cordic_atan2(cross >> 11, dot >> 11)
        self.r_prev = r
        z = None
        e_sub = 0
        if synced:
            z = (pb_s[0] * pa_s[0] + pb_s[1] * pa_s[1], pb_s[1] * pa_s[0] - pb_s[0] * pa_s[1])
            e_sub = cordic_atan2(z[1] >> 9, z[0] >> 9) >> 1
        self.first = False
        self.last = dict(e_code=e_code, e_phase=e_phase, e_freq=e_freq, e_sub=e_sub)

        # filters
        self.last_index = frame['index'] & 0xFF
        update = None
        if self.code_lock:
            carr_base = self.reg('CARR_BASE')
            self.integrator += self.gain('GAIN_PLL_I') * e_phase + self.gain('GAIN_FLL') * e_freq
            w_carr = (carr_base + ((self.integrator + self.gain('GAIN_PLL_P') * e_phase) >> 16)) & MASK32
            doppler = signed(w_carr - carr_base, 32)
            corr_code = rnd(self.gain('GAIN_DLL') * e_code, 16)
            aid_code = self.reg('AID_CODE') & 0x3FFFF
            aid_sub = self.reg('AID_SUB') & 0x3FFFF
            w_code = (self.reg('CODE_BASE') + rnd(doppler * aid_code, 24) + corr_code) & MASK32
            if synced:
                w_sub = (self.reg('SUB_BASE') + rnd(doppler * aid_sub, 24)
                         + rnd(self.gain('GAIN_SLL') * e_sub, 16)) & MASK32
            else:
                w_sub = (self.reg('SUB_BASE') + rnd(doppler * aid_sub, 24)
                         + corr_code + (corr_code >> 1)) & MASK32
            self.last.update(doppler=doppler, corr_code=corr_code)

            # lock indicators
            self.code_li += (power(pa) + power(pb) - self.code_li) >> 4
            if synced:
                self.sub_li += (4 * z[0] - self.sub_li) >> 4
            self.carr_li += (r[0] * r[0] - r[1] * r[1] - self.carr_li) >> 4
            if (self.code_li >> 4) < signed(self.reg('T_LOSS'), 32):
                self.code_lock = False
                self.sub_lock = False
                self.carr_lock = False
            else:
                self.sub_lock = (self.sub_li >> 4) > signed(self.reg('T_SUB'), 32)
                self.carr_lock = self.sub_lock and (self.carr_li >> 4) > signed(self.reg('T_CARR'), 32)
                self.w_carr, self.w_code, self.w_sub = w_carr, w_code, w_sub
                update = dict(target=(frame['index'] + 2) & 0xFF, w_carr=w_carr, w_code=w_code,
                              w_sub=w_sub, dtheta=dtheta)

        record = dump_record(self.channel, frame['index'], frame['count'], frame['acc'],
                             self.flags(bool(frame.get('overrun'))), *self.record_indices())
        return record, update

    def flags(self, overrun=False):
        return (int(self.code_lock) | (int(self.sub_lock) << 1) | (int(self.carr_lock) << 2)
                | (int(self.sync['a']) << 3) | (int(self.sync['b']) << 4) | (int(overrun) << 5))

    def record_indices(self):
        return tuple(self.sec_index[p] if self.sec_index[p] is not None else 0xFF for p in 'ab')

    def tic_record(self, frame):
        return tic_record(self.channel, frame['index'], frame['count'], frame['chip'], frame['cfrac'],
                          frame['sub_phase'], frame['sub_cycles'], frame['carr_phase'],
                          frame['carr_cycles'], self.flags(bool(frame.get('overrun'))))

    def registers(self):
        state = (1 | (int(self.code_lock) << 1) | (int(self.sub_lock) << 2) | (int(self.carr_lock) << 3)
                 | (int(self.sync['a']) << 4) | (int(self.sync['b']) << 5) | (self.last_index << 8))
        return {'STATE': state, 'CARR_WORD': self.w_carr, 'CODE_WORD': self.w_code,
                'SUB_WORD': self.w_sub, 'CODE_LI': (self.code_li >> 4) & MASK32,
                'SUB_LI': (self.sub_li >> 4) & MASK32, 'CARR_LI': (self.carr_li >> 4) & MASK32}
