import numpy as np

from . import tables

MASK32 = (1 << 32) - 1
ACC_BITS = 28
PROMPT_DELAY = 4
LATE_DELAY = 8
BOUNDARY_DELAY = PROMPT_DELAY + 1   # after the sample whose step wrapped the code
MAX_CODE = 16384
MAX_SEGMENT = 1 << 17

_RAMP = np.arange(MAX_SEGMENT + 1, dtype=np.int64)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def wrap_acc(value):
    half = 1 << (ACC_BITS - 1)
    return ((value + half) & ((1 << ACC_BITS) - 1)) - half


# SAMPLE PRODUCT TABLE
# Row p << 14 | k << 8 | cq << 4 | ci holds ya.re, ya.im, yb.re, yb.im for
# subcarrier index p and carrier index k. Sums of these integers stay far below
# 2^53, so float64 products and sums are exact.
def product_table():
    byte = np.arange(256, dtype=np.int64)
    i_level = 2 * (byte & 15) - 15
    q_level = 2 * (byte >> 4) - 15
    cos_t = np.array(tables.CARR_COS, dtype=np.int64)[:, None]
    sin_t = np.array(tables.CARR_SIN, dtype=np.int64)[:, None]
    bi = (i_level * cos_t + q_level * sin_t + 4) >> 3
    bq = (q_level * cos_t - i_level * sin_t + 4) >> 3
    sub_c = np.array(tables.SUB_C, dtype=np.int64)[:, None, None]
    sub_s = np.array(tables.SUB_S, dtype=np.int64)[:, None, None]
    ya_re = bi * sub_c - bq * sub_s
    ya_im = bi * sub_s + bq * sub_c
    yb_re = bi * sub_c + bq * sub_s
    yb_im = bq * sub_c - bi * sub_s
    return np.stack([ya_re, ya_im, yb_re, yb_im], axis=-1).reshape(-1, 4)


# CHIP SIGN TABLE
# Row late << 8 | early << 4 | prompt holds the chip signs of prompt 0..3,
# early and late of code 1 and of code 3, in the column order of _COLUMNS.
def sign_table():
    row = np.arange(4096, dtype=np.int64)
    prompt, early, late = row & 15, (row >> 4) & 15, row >> 8
    columns = [(prompt, 0), (prompt, 1), (early, 1), (late, 1),
               (prompt, 2), (prompt, 3), (early, 3), (late, 3)]
    return np.stack([1 - 2 * ((nibble >> code) & 1) for nibble, code in columns], axis=-1)


PRODUCTS = product_table()
SIGNS = sign_table()
_PRODUCTS_F = PRODUCTS.astype(np.float64)
_SIGNS_F = SIGNS.astype(np.float64)

# accumulator -> (product row, sign column)
_COLUMNS = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 4), (3, 4), (2, 5), (3, 5),
            (0, 2), (1, 2), (0, 3), (1, 3), (2, 6), (3, 6), (2, 7), (3, 7)]
_ROWS = np.array([row for row, _ in _COLUMNS])
_COLS = np.array([col for _, col in _COLUMNS])


def pack_codes(codes, length):
    codes = np.asarray(codes, dtype=np.uint8)[:, :length]
    return ((codes[0] & 1) | ((codes[1] & 1) << 1) | ((codes[2] & 1) << 2)
            | ((codes[3] & 1) << 3)).astype(np.uint8)


class Channel:

    def __init__(self, codes, channel=0):
        codes = np.asarray(codes, dtype=np.uint8)
        if codes.ndim != 2 or codes.shape[0] != 4 or not 1 <= codes.shape[1] <= MAX_CODE:
            raise ValueError('codes must have shape (4, L) with L up to 16384')
        self.codes = codes
        self.channel = channel
        self.running = False
        self.position = None
        self.armed = None
        self.pending_update = None
        self.pending_advance = None
        self.overrun = False
        self.history = np.zeros(LATE_DELAY, dtype=np.uint8)
        self.index = 0
        # TIC frames with the chip and phases of the registers, as a bench probes them
        self.probe_tics = False

    # COMMANDS

    def _passed(self, arm):
        return self.position is not None and arm < self.position

    def start(self, arm, chip, cfrac, sub_phase, carr_phase, w_carr, w_code, w_sub, code_len,
              epochs):
        if not 1 <= code_len <= self.codes.shape[1]:
            raise ValueError(f'code length {code_len} outside 1..{self.codes.shape[1]}')
        if not 0 <= chip < code_len:
            raise ValueError(f'start chip {chip} not below the code length {code_len}')
        if not 1 <= epochs <= 16:
            raise ValueError(f'epochs per dump {epochs} outside 1..16')
        if self._passed(arm):
            self.overrun = True
            return
        if self.running:
            self.running = False
            self.pending_update = None
            self.pending_advance = None
        self.armed = dict(kind='start', arm=arm, chip=chip, cfrac=cfrac & MASK32,
                          sub_phase=sub_phase & MASK32, carr_phase=carr_phase & MASK32,
                          w_carr=signed32(w_carr), w_code=w_code & MASK32, w_sub=signed32(w_sub),
                          code_len=code_len, epochs=epochs)

    def stop(self, arm):
        if self._passed(arm):
            self.overrun = True
            return
        self.armed = dict(kind='stop', arm=arm)

    def update(self, target, w_carr, w_code, w_sub, dtheta):
        if not self.running:
            return
        if self.pending_advance is not None:
            self.overrun = True
            return
        # The words land in the one slot, so a late update empties it.
        if ((self.index - target) & 0xFF) < 128:
            self.overrun = True
            self.pending_update = None
            return
        self.pending_update = dict(target=target & 0xFF, w_carr=signed32(w_carr),
                                   w_code=w_code & MASK32, w_sub=signed32(w_sub),
                                   dtheta=dtheta & MASK32)

    def advance(self, arm, chip, cfrac, sub_phase, sub_cycles, carr_phase, carr_cycles):
        # The step of sample arm - 1 adds these amounts instead of the words.
        if not self.running:
            return
        if self.position is not None and arm <= self.position:
            self.overrun = True
            return
        if self.pending_advance is not None:
            self.overrun = True
            return
        if not 0 <= chip < self.code_len:
            raise ValueError(f'advance chip {chip} not below the code length {self.code_len}')
        if self.pending_update is not None:
            self.overrun = True
            self.pending_update = None
        self.pending_advance = dict(arm=arm, chip=chip, cfrac=cfrac & MASK32,
                                    sub_phase=sub_phase & MASK32, sub_cycles=signed32(sub_cycles),
                                    carr_phase=carr_phase & MASK32, carr_cycles=signed32(carr_cycles))

    def _take_armed(self):
        action, self.armed = self.armed, None
        self.pending_update = None
        self.pending_advance = None
        if action['kind'] == 'stop':
            self.running = False
            return
        self.running = True
        self.chip = action['chip']
        self.cfrac = action['cfrac']
        self.psi = action['sub_phase']
        self.theta = action['carr_phase']
        self.w_carr = action['w_carr']
        self.w_code = action['w_code']
        self.w_sub = action['w_sub']
        self.code_len = action['code_len']
        self.epochs = action['epochs']
        self.nibbles = pack_codes(self.codes, self.code_len)
        self.index = 0
        self.epoch_count = 0
        self.pending_epochs = []
        self.acc = np.zeros(16, dtype=np.int64)

    # EPOCH BOUNDARIES

    def _wrap_steps(self, count):
        # Sample offsets whose step wraps the code, from state at the current
        # position, for the next `count` wraps under the words in force.
        steps = []
        carries = self.code_len - self.chip
        for _ in range(count):
            need = (carries << 32) - self.cfrac
            steps.append(-(-need // self.w_code) - 1)
            carries += self.code_len
        return steps

    def _next_epoch(self, position):
        if self.pending_epochs:
            return self.pending_epochs[0]
        if self.w_code == 0:
            return None
        return position + self._wrap_steps(1)[0] + BOUNDARY_DELAY

    def next_dump(self):
        if not self.running or self.position is None:
            return None
        ahead = list(self.pending_epochs)
        if self.w_code:
            ahead += [self.position + step + BOUNDARY_DELAY for step in self._wrap_steps(self.epochs)]
        for number, boundary in enumerate(ahead, start=1):
            if (self.epoch_count + number) % self.epochs == 0:
                return boundary
        return None

    def next_event(self):
        events = [self.next_dump()]
        if self.armed is not None:
            events.append(self.armed['arm'])
        events = [event for event in events if event is not None]
        return min(events) if events else None

    def _boundary(self, count, frames):
        self.epoch_count += 1
        if self.epoch_count % self.epochs:
            return 0
        frame = None
        if self.index >= 1:
            frame = {'type': 'dump', 'channel': self.channel, 'index': self.index & 0xFF,
                     'count': count, 'acc': [wrap_acc(int(value)) for value in self.acc],
                     'overrun': self.overrun, 'applied': False}
            frames.append(frame)
            self.overrun = False
        self.index += 1
        self.acc[:] = 0
        update = self.pending_update
        if update is None or update['target'] != self.index & 0xFF:
            return 0
        self.pending_update = None
        if frame is not None:
            frame['applied'] = True
        self.w_carr = update['w_carr']
        self.w_code = update['w_code']
        self.w_sub = update['w_sub']
        return update['dtheta']

    # CLOCK LOSS

    def release(self, frozen, advance):
        # The hold keeps every phase, the delay line and the accumulators, and
        # the count jumps from V + 1 to R. A boundary already found falls on
        # its sample, ADVANCE counts later. The arm compare sees valid samples
        # only: A - 3 at or before V still fires, ADVANCE counts late, and an
        # A - 3 the jump skips waits for the low 32 bits to come round.
        if self.position is None:
            return
        self.position += advance
        if self.running:
            self.pending_epochs = [boundary + advance for boundary in self.pending_epochs]
        for command in (self.armed, self.pending_advance):
            if command is None:
                continue
            skipped = command['arm'] - frozen - 1
            if 0 <= skipped <= 2:
                command['arm'] += advance
            elif 3 <= skipped <= advance + 2:
                command['arm'] += 1 << 32

    # SAMPLE PROCESSING

    def run(self, ci, cq, count0, tic_period, tics=None, blank=None):
        ci = np.asarray(ci, dtype=np.uint8)
        cq = np.asarray(cq, dtype=np.uint8)
        if len(ci) != len(cq):
            raise ValueError('ci and cq differ in length')
        if blank is not None:
            blank = np.asarray(blank, dtype=bool)
            if len(blank) != len(ci):
                raise ValueError('blank and ci differ in length')
            if not blank.any():
                blank = None
        if self.position is not None and count0 != self.position:
            raise ValueError(f'block starts at {count0}, channel is at {self.position}')
        samples = (ci & 15) | ((cq & 15) << 4)
        frames = []
        position = count0
        end = count0 + len(samples)
        if tics is None:
            first = -(-count0 // tic_period) * tic_period
            tics = range(first, end, tic_period)
        tics = np.asarray(tics, dtype=np.int64)

        while position < end:
            armed = self.armed
            if armed is not None and armed['arm'] == position:
                self._take_armed()
                continue
            if not self.running:
                if armed is not None and position < armed['arm'] < end:
                    position = armed['arm']
                    continue
                break

            limit = end
            if armed is not None and position < armed['arm'] < limit:
                limit = armed['arm']
            advance = self.pending_advance
            if advance is not None and position < advance['arm'] <= limit:
                limit = advance['arm']
            dtheta = 0
            boundary = self._next_epoch(position)
            if boundary == position:
                self.pending_epochs.pop(0)
                dtheta = self._boundary(position, frames)
                boundary = self._next_epoch(position)
            stop = min(limit, position + MAX_SEGMENT)
            if boundary is not None:
                stop = min(stop, boundary)
            inside = tics[(tics >= position) & (tics < stop)]
            step = None
            if advance is not None and stop == advance['arm']:
                step, self.pending_advance = advance, None
            flags = None if blank is None else blank[position - count0:stop - count0]
            self._segment(samples[position - count0:stop - count0], position, dtheta, inside, frames,
                          step, flags)
            position = stop

        self.position = end
        return frames

    def _segment(self, samples, position, dtheta, tics, frames, advance=None, blank=None):
        size = len(samples)
        ramp = _RAMP[:size + 1]

        # oscillators, unbounded
        carrier = self.theta + self.w_carr * ramp
        if dtheta:
            carrier[1:] += dtheta
        subcarrier = self.psi + self.w_sub * ramp
        code = self.cfrac + self.w_code * ramp
        carries = code >> 32
        chips = (self.chip + carries) % self.code_len

        # epoch boundaries found in this segment
        wraps = np.flatnonzero((carries[1:] != carries[:-1]) & (chips[:-1] == self.code_len - 1))
        if advance is not None:
            wraps = wraps[wraps < size - 1]
        for offset in wraps:
            self.pending_epochs.append(position + int(offset) + BOUNDARY_DELAY)

        # TIC frames carry no oscillator state
        for tic in tics:
            frame = {'type': 'tic', 'channel': self.channel, 'index': self.index & 0xFF,
                     'count': int(tic), 'overrun': self.overrun}
            if self.probe_tics:
                offset = int(tic) - position
                frame.update(chip=int(chips[offset]), cfrac=int(code[offset]) & MASK32,
                             sub_phase=int(subcarrier[offset]) & MASK32,
                             carr_phase=int(carrier[offset]) & MASK32)
            frames.append(frame)
            self.overrun = False

        # code replicas
        early = self.nibbles[chips[:size]]
        line = np.concatenate([self.history, early])
        self.history = line[-LATE_DELAY:]
        selector = (line[LATE_DELAY - PROMPT_DELAY:LATE_DELAY - PROMPT_DELAY + size].astype(np.int64)
                    | (early.astype(np.int64) << 4) | (line[:size].astype(np.int64) << 8))

        # correlators
        theta = carrier[:size] & MASK32
        psi = subcarrier[:size] & MASK32
        index = samples.astype(np.int64) | ((theta >> 26) << 8) | ((psi >> 29) << 14)
        products = np.take(_PRODUCTS_F, index, axis=0)
        if blank is not None:
            products[blank] = 0.0
        sums = products.T @ np.take(_SIGNS_F, selector, axis=0)
        self.acc += np.rint(sums[_ROWS, _COLS]).astype(np.int64)

        # state at the end of the segment
        if advance is not None:
            self._advance_step(carrier, subcarrier, code, chips, size, advance)
            return
        self.theta = int(carrier[size]) & MASK32
        self.psi = int(subcarrier[size]) & MASK32
        self.cfrac = int(code[size]) & MASK32
        self.chip = int(chips[size])

    def _advance_step(self, carrier, subcarrier, code, chips, size, advance):
        # The last sample's step adds the advance instead of the words. The
        # cycle amounts are for the loop engine's carried state.
        last = size - 1
        self.theta = (int(carrier[last]) + advance['carr_phase']) & MASK32
        self.psi = (int(subcarrier[last]) + advance['sub_phase']) & MASK32

        total = (int(code[last]) & MASK32) + advance['cfrac']
        self.cfrac = total & MASK32
        self.chip = (int(chips[last]) + advance['chip'] + (total >> 32)) % self.code_len
