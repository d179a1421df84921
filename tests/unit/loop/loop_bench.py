import argparse
import math
import pathlib
import random
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
MASK32 = (1 << 32) - 1
BLOCK = 0x1000

REGISTERS = {
    'CMD': 0x00, 'ARM_LO': 0x01, 'ARM_HI': 0x02, 'CODE_CFG': 0x03, 'CARR_BASE': 0x04,
    'CODE_BASE': 0x05, 'SUB_BASE': 0x06, 'START_CHIP': 0x07, 'START_CFRAC': 0x08,
    'START_SUB': 0x09, 'START_CARR': 0x0A, 'GAIN_PLL_P': 0x0B, 'GAIN_PLL_I': 0x0C,
    'GAIN_FLL': 0x0D, 'GAIN_DLL': 0x0E, 'GAIN_SLL': 0x0F, 'AID_CODE': 0x10, 'AID_SUB': 0x11,
    'T_LOSS': 0x12, 'T_SUB': 0x13, 'T_CARR': 0x14, 'SEC_CFG': 0x15,
    'SEC_A0': 0x16, 'SEC_A1': 0x17, 'SEC_A2': 0x18, 'SEC_A3': 0x19,
    'SEC_B0': 0x1A, 'SEC_B1': 0x1B, 'SEC_B2': 0x1C, 'SEC_B3': 0x1D, 'SUB_CHECK': 0x1E,
}
WRITABLE = {
    'ARM_HI': 0xFFFF, 'CODE_CFG': 0x0F0F7FFF, 'START_CHIP': 0x3FFF, 'GAIN_PLL_P': 0xFFFF,
    'GAIN_PLL_I': 0xFFFF, 'GAIN_FLL': 0xFFFF, 'GAIN_DLL': 0xFFFF, 'GAIN_SLL': 0xFFFF,
    'AID_CODE': 0x3FFFF, 'AID_SUB': 0x3FFFF, 'SEC_CFG': 0x7F7F, 'SEC_A3': 0xF, 'SEC_B3': 0xF,
    'SUB_CHECK': 0x1FFFFFFF,
}
PER_DUMP = {'GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL', 'T_LOSS', 'T_SUB', 'T_CARR',
            'SUB_CHECK'}
START_REGISTERS = set(REGISTERS) - PER_DUMP - {'CMD'}
STATE_PENDING, STATE_REFUSED = 1 << 6, 1 << 7
FLAG_OVERRUN, FLAG_LOST = 0x20, 0x80
READ_ONLY = {'STATE': 0x20, 'CARR_WORD': 0x21, 'CODE_WORD': 0x22, 'SUB_WORD': 0x23,
             'CODE_LI': 0x24, 'SUB_LI': 0x25, 'CARR_LI': 0x26, 'CH_OVERRUNS': 0x27}
MSG_UPDATE, MSG_START, MSG_STOP, MSG_ADVANCE = 1, 2, 3, 4
RESUME_ARM = 1 << 16
STOP_ARM = 1 << 18


# REFERENCE

def load_reference():
    sys.path.insert(0, str(ROOT))
    from model.loop import LoopChannel
    return LoopChannel


# FRAME ENCODING

def header(kind, channel, length, index, flags=0):
    return (kind << 28) | (channel << 23) | (length << 16) | ((index & 0xFF) << 8) | flags


def frame_flags(frame):
    return ((FLAG_OVERRUN if frame.get('overrun') else 0) | (0x40 if frame.get('applied') else 0)
            | (FLAG_LOST if frame.get('lost') else 0))


def dump_words(frame):
    words = [header(1, frame['channel'], 19, frame['index'], frame_flags(frame)),
             frame['count'] & MASK32, (frame['count'] >> 32) & 0xFFFF]
    return words + [value & MASK32 for value in frame['acc']]


def tic_words(frame):
    return [header(2, frame['channel'], 3, frame['index'], 0x20 if frame.get('overrun') else 0),
            frame['count'] & MASK32, (frame['count'] >> 32) & 0xFFFF]


def release_words(frozen, advance):
    return [header(4, 0, 3, 0), frozen & MASK32, advance & MASK32]


def marker_words(count, lost_tics=0):
    return [header(3, 0, 3, 0), count & MASK32, ((count >> 32) & 0xFFFF) | (lost_tics << 16)]


# STIMULUS

class Signal:
    """Open-loop prompts of one satellite: carrier phase, secondary chips and a slow amplitude."""

    def __init__(self, rng, sec_a, sec_b, scale):
        self.rng = rng
        self.phase = rng.uniform(0, 2 * math.pi)
        self.freq = rng.uniform(-0.08, 0.08)
        # both pilots' sequences normally start on the same epoch
        self.offset_a = rng.randrange(256)
        self.offset_b = self.offset_a if rng.random() < 0.8 else rng.randrange(256)
        self.sec_a, self.sec_b = sec_a, sec_b
        self.amplitude = rng.uniform(3000, 20000) * (1 << scale)
        self.fade = rng.choice([1.0, 1.0, 0.97])
        self.sub_error = rng.uniform(-0.3, 0.3)
        self.split = rng.uniform(-0.3, 0.3)
        self.noise = rng.uniform(0.01, 0.2)

    def chips(self, k):
        a = self.sec_a[(k + self.offset_a) % len(self.sec_a)] if self.sec_a else 0
        b = self.sec_b[(k + self.offset_b) % len(self.sec_b)] if self.sec_b else 0
        return 1 - 2 * a, 1 - 2 * b

    def accumulators(self, k):
        self.phase += 2 * math.pi * self.freq + self.rng.gauss(0, 0.05)
        self.amplitude *= self.fade
        sa, sb = self.chips(k)
        amp = self.amplitude
        noise = amp * self.noise

        def cplx(value, sign, phase):
            re = value * sign * math.cos(phase) + self.rng.gauss(0, noise)
            im = value * sign * math.sin(phase) + self.rng.gauss(0, noise)
            return [int(re), int(im)]

        data_a = self.rng.choice([-1, 1])
        data_b = self.rng.choice([-1, 1])
        pb_phase = self.phase + self.sub_error
        acc = (cplx(amp, data_a, self.phase) + cplx(amp, sa, self.phase)
               + cplx(amp, data_b, pb_phase) + cplx(amp, sb, pb_phase)
               + cplx(amp * (0.5 + self.split), sa, self.phase) + cplx(amp * (0.5 - self.split), sa, self.phase)
               + cplx(amp * (0.5 - self.split), sb, pb_phase) + cplx(amp * (0.5 + self.split), sb, pb_phase))
        limit = (1 << 27) - 1
        return [max(-limit - 1, min(limit, value)) for value in acc]


def random_registers(rng, kind):
    """Register values of one channel, masked as the hardware stores them."""
    regs = {name: rng.getrandbits(32) for name in REGISTERS if name != 'CMD'}
    shift = rng.randrange(16) if kind == 'random' else rng.randrange(0, 6)
    epochs = 0 if rng.random() < 0.8 else rng.randrange(1, 16)
    length = rng.randrange(1, 16385)
    regs['CODE_CFG'] = length | (epochs << 16) | (shift << 24)
    if kind != 'random':
        for name, low, high in (('GAIN_PLL_P', -3000, 3000), ('GAIN_PLL_I', -800, 800),
                                ('GAIN_FLL', -2000, 2000), ('GAIN_DLL', -30000, 30000),
                                ('GAIN_SLL', -30000, 30000)):
            regs[name] = rng.randint(low, high) & 0xFFFF
        regs['T_LOSS'] = rng.choice([0, 1 << 20, 1 << 24, 1 << 26]) & MASK32
        regs['T_SUB'] = rng.choice([-(1 << 24), 0, 1 << 24, 1 << 27]) & MASK32
        regs['T_CARR'] = rng.choice([-(1 << 24), 0, 1 << 24, 1 << 27]) & MASK32
        regs['SEC_CFG'] = rng.choice([0, 1, 4, 20, 25, 31, 32, 33, 63, 64, 65, 96, 99, 100]) \
            | (rng.choice([0, 1, 2, 5, 25, 32, 33, 64, 100]) << 8)
    else:
        regs['SEC_CFG'] = rng.randrange(128) | (rng.randrange(128) << 8)
    if kind == 'delay':
        delay_registers(rng, regs)
    elif kind != 'random' and rng.random() < 0.3:
        regs['SUB_CHECK'] = 0
    for name, mask in WRITABLE.items():
        regs[name] &= mask
    return regs


def delay_registers(rng, regs):
    """Subcarrier words 1.5 times the code words, so that the code and subcarrier
    delay estimates drift slowly, and subcarrier lock from the first dump, so that
    a start half a period off is slewed after the patience of the check."""
    code = rng.randrange(300_000_000, 420_000_000)
    regs['CODE_BASE'] = code
    regs['SUB_BASE'] = code + (code >> 1) + rng.randrange(-3, 4)
    regs['AID_CODE'] = rng.randrange(100_000, 150_000)
    regs['AID_SUB'] = regs['AID_CODE'] + (regs['AID_CODE'] >> 1)
    regs['CODE_CFG'] = rng.randrange(1000, 16385) | (rng.randrange(0, 6) << 24)
    for name in ('GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL'):
        regs[name] = rng.randint(-20, 20) & 0xFFFF
    regs['GAIN_DLL'] = rng.randint(-20, 20) & 0xFFFF
    regs['GAIN_SLL'] = rng.randint(-20, 20) & 0xFFFF
    regs['T_LOSS'] = 0
    regs['T_SUB'] = (-(1 << 30)) & MASK32
    regs['T_CARR'] = rng.choice([-(1 << 30), 0, 1 << 24]) & MASK32
    regs['SEC_CFG'] = rng.choice([0, 0, 0, 20 | (20 << 8)])
    samples = rng.randrange(65_536, 400_000)
    regs['SUB_CHECK'] = round(samples / 64) | (round(2 ** 29 / samples) << 16)


def secondary_chips(regs, pilot):
    length = (regs['SEC_CFG'] >> (0 if pilot == 'a' else 8)) & 0x7F
    base = 'SEC_A' if pilot == 'a' else 'SEC_B'
    words = [regs[f'{base}{i}'] for i in range(4)]
    return [(words[j // 32] >> (j % 32)) & 1 for j in range(min(length, 100))]


class Case:
    """One stimulus file and the records and messages the reference expects from it."""

    def __init__(self, reference):
        self.reference = reference
        self.lines = []
        self.expected_queue = []
        self.expected_updates = []
        self.reads = []
        self.overruns = 0
        self.backlog = None        # whether busy_backlog must have been seen
        self.earlier = []          # (queue, updates) of segments cut short by a reset
        self.loops = {}            # loop model in force per channel
        self.armed = {}            # channel -> ('start', count, loop) or ('stop', count)
        self.marks = {}            # channel -> 'wait' or the count of its advance
        self.report = None         # V and ADVANCE of the last release
        self.image = {}            # channel -> register words as the block holds them
        self.pending = {}          # channel -> count of a start not yet begun
        self.spoiled = set()       # channels with a refused start-register write since the last CMD
        self.refused = 0
        self.halted = set()        # channels whose running flag in the sample domain is clear

    def reset(self, cycles):
        """Resets the engine; what the earlier segment produced need only be a prefix."""
        self.lines.append(f'X {cycles}')
        self.earlier.append((self.expected_queue, self.expected_updates))
        self.expected_queue, self.expected_updates = [], []
        self.overruns = 0
        self.loops, self.armed, self.marks = {}, {}, {}
        self.pending, self.spoiled, self.refused = {}, set(), 0

    def write(self, address, value):
        self.lines.append(f'W {address:06x} {value & MASK32:08x}')

    def register_write(self, channel, name, value):
        """A channel-block write, refused while the channel's command is pending."""
        self.write(BLOCK + 64 * channel + REGISTERS[name], value)
        if name in START_REGISTERS and channel in self.pending:
            self.spoiled.add(channel)
            self.refused += 1
            return False
        self.image.setdefault(channel, {})[name] = value
        return True

    def state_bits(self, channel):
        return (STATE_PENDING if channel in self.pending else 0) | (STATE_REFUSED if channel in self.spoiled else 0)

    def running_flags(self, halted):
        """The channels' own running flags, all set but those of the channels named"""
        self.halted = set(halted)
        mask = sum(1 << channel for channel in range(24) if channel not in self.halted)
        self.lines.append(f'G {mask:06x}')

    def read(self, address, value):
        self.lines.append(f'R {address:06x}')
        self.reads.append((address, value & MASK32))

    def frame(self, words):
        self.lines.append('F %d %s' % (len(words), ' '.join(f'{w & MASK32:08x}' for w in words)))

    # As in the system model, a command replaces the loop state at its armed
    # count: a start from the first frame at or after it, a stop after the last
    # frame at or before it. Commands are served ahead of frames already
    # waiting, so the bench lets the queue drain before each command to keep
    # the model's order of messages.
    def command(self, channel, regs, kind, settle=True):
        self.lines.append('S')
        base = BLOCK + 64 * channel
        names = [name for name in REGISTERS if name != 'CMD'] if kind == 'start' else ['ARM_LO', 'ARM_HI']
        for name in names:
            self.register_write(channel, name, regs[name])
            # gains and thresholds reach the run in force at once, as the engine reads them per dump
            if name in PER_DUMP:
                armed = self.armed.get(channel)
                for loop in (self.loops.get(channel), armed[2] if armed and armed[0] == 'start' else None):
                    if loop is not None:
                        loop.regs[name] = regs[name]
        self.cmd(channel, kind, settle)

    def cmd(self, channel, kind, settle=True):
        """A CMD write; the command takes the set the block holds, unless a refused write spoiled it."""
        self.write(BLOCK + 64 * channel, 1 if kind == 'start' else 2)
        if settle:
            self.lines.append('S')
        if channel in self.spoiled:
            self.spoiled.discard(channel)
            self.refused += 1
            return
        regs = dict(self.image.get(channel, {}))
        arm = regs.get('ARM_LO', 0) | (regs.get('ARM_HI', 0) << 32)
        if kind == 'start':
            self.pending[channel] = arm
            loop = self.reference(channel, dict(regs))
            msg = loop.start()
            self.expected_updates.append((MSG_START, channel, 0, msg['arm'], msg['w_carr'], msg['w_code'],
                                          msg['w_sub'], 0, msg['chip'], msg['cfrac'], msg['sub_phase'],
                                          msg['carr_phase'], msg['code_len'], msg['epochs'] - 1))
            self.armed[channel] = ('start', arm, loop)
        else:
            self.pending.pop(channel, None)
            self.expected_updates.append((MSG_STOP, channel, 0, arm))
            self.armed[channel] = ('stop', arm)

    def loop_for(self, channel, count):
        if channel in self.pending and count >= self.pending[channel]:
            del self.pending[channel]
        armed = self.armed.get(channel)
        if armed is not None:
            if armed[0] == 'start' and count >= armed[1]:
                # the engine reads T_LOSS for the code indicator when the run begins
                self.loops[channel] = armed[2]
                armed[2].begin()
                del self.armed[channel]
                self.marks.pop(channel, None)
            elif armed[0] == 'stop' and count > armed[1]:
                if channel in self.loops:
                    self.loops[channel].stop()
                del self.armed[channel]
                self.marks.pop(channel, None)
        if channel not in self.loops:
            self.loops[channel] = self.reference(channel, {})
        return self.loops[channel]

    # CLOCK-LOSS RESUME
    # The release is a frame in the stream, served after the frames before it.
    def release(self, frozen, advance):
        from model.clockloss import advance_message
        self.advance_message = advance_message
        self.frame(release_words(frozen, advance))
        self.report = (frozen, advance)
        stop_arm = frozen + 1 + advance + STOP_ARM
        for channel in range(24):
            armed = self.armed.get(channel)
            loop = self.loops.get(channel)
            fired = (armed is not None and armed[0] == 'start'
                     and not (armed[1] - frozen - 1) & MASK32 <= advance + 2
                     and (frozen - armed[1]) & MASK32 < 1 << 31)
            if fired:
                # a start that has fired by V begins at the release, as at its first frame
                loop = self.loop_for(channel, armed[1])
                armed = None
            if armed is not None and (armed[1] - frozen - 1) & MASK32 <= advance + 2:
                self.expected_updates.append((MSG_STOP, channel, 0, stop_arm & MASK32))
                if loop is None:
                    loop = self.loops[channel] = self.reference(channel, {})
                if armed[0] == 'start':
                    loop.stop()
                    del self.armed[channel]
                    self.pending.pop(channel, None)
                else:
                    self.armed[channel] = ('stop', stop_arm)
                loop.overruns = min(0xFFFF, loop.overruns + 1)
                self.overruns += 1
                self.marks.pop(channel, None)
            elif channel in self.marks:
                mark = self.marks[channel]
                if mark not in ('wait', 'skip') and (mark - frozen - 4) & MASK32 >= 1 << 31:
                    self.marks[channel] = 'skip'
                else:
                    loop.lost = True
                    loop.sub_lock = loop.carr_lock = False
                    del self.marks[channel]
            elif loop is not None and loop.tracking and not (armed and armed[0] == 'start'):
                self.marks[channel] = 'wait'
            if loop is not None and loop.running:
                loop.carried.release(frozen, advance)

    def resume_dump(self, loop, frame):
        channel, count = frame['channel'], frame['count']
        frozen, advance = self.report
        mark = self.marks[channel]
        if mark in ('wait', 'skip'):
            if not 1 <= (count - frozen - 1) & MASK32 < 1 << 31:
                return loop.discard_dump(frame) if mark == 'skip' else None
            if loop.slewing:
                loop.lost = True
                loop.sub_lock = loop.carr_lock = False
                del self.marks[channel]
                return loop.discard_dump(frame)
            arm = count + RESUME_ARM
            msg = self.advance_message(loop.words, loop.code_len, advance)
            self.expected_updates.append((MSG_ADVANCE, channel, 0, arm & MASK32, None, None, None, None,
                                          msg['chip'], msg['cfrac'], msg['sub_phase'], msg['carr_phase'],
                                          loop.code_len, None, msg['sub_cycles'] & MASK32,
                                          msg['carr_cycles'] & MASK32))
            loop.carried.advance(arm=arm, **msg)
            loop.resume()
            self.marks[channel] = arm
        elif (count - mark) & MASK32 < 1 << 31:
            del self.marks[channel]
        return loop.discard_dump(frame)

    def dump(self, frame):
        self.overruns += bool(frame.get('overrun'))
        self.frame(dump_words(frame))
        loop = self.loop_for(frame['channel'], frame['count'])
        record = self.resume_dump(loop, frame) if frame['channel'] in self.marks else None
        if record is not None:
            self.expected_queue.append([w & MASK32 for w in record])
            return
        record, update = loop.process_dump(frame)
        self.expected_queue.append([w & MASK32 for w in record])
        if update is not None:
            self.expected_updates.append((MSG_UPDATE, frame['channel'], update['target'] & 0xFF,
                                          None, update['w_carr'] & MASK32, update['w_code'] & MASK32,
                                          update['w_sub'] & MASK32, update['dtheta'] & MASK32))

    def tic(self, frame):
        self.overruns += bool(frame.get('overrun'))
        self.frame(tic_words(frame))
        record = self.loop_for(frame['channel'], frame['count']).tic_record(frame)
        if record is not None:
            self.expected_queue.append([w & MASK32 for w in record])

    def marker(self, count, lost_tics=0):
        self.frame(marker_words(count, lost_tics))
        self.expected_queue.append(marker_words(count, lost_tics))

    def dropped(self, words):
        """A frame the engine must consume without a record."""
        self.frame(words)


def with_arm(regs, arm):
    regs = dict(regs)
    regs['ARM_LO'] = arm & MASK32
    regs['ARM_HI'] = (arm >> 32) & 0xFFFF
    return regs


def state_reads(case, channel):
    state = dict(case.loops[channel].state if channel in case.loops else case.reference(channel, {}).state)
    if channel in case.halted:
        state['STATE'] &= ~0x3F
    state['STATE'] |= case.state_bits(channel)
    for name, offset in READ_ONLY.items():
        case.read(BLOCK + 64 * channel + offset, state[name])


def build_case(seed, reference, dumps=60, channels=6, kind='signal'):
    """Starts a few channels and interleaves their dumps, TICs and markers in sample order.

    One more channel is never started, one is stopped and one restarted on the way,
    each armed a little ahead of the frames."""
    rng = random.Random(seed)
    case = Case(reference)
    chosen = rng.sample(range(24), channels + 1)
    active, idle = chosen[:-1], chosen[-1]
    signals, regs_of, index = {}, {}, {}
    count = rng.getrandbits(40)

    def setup(channel, arm):
        regs = with_arm(random_registers(rng, kind if kind != 'mixed' else rng.choice(['random', 'signal'])), arm)
        regs_of[channel] = regs
        shift = (regs['CODE_CFG'] >> 24) & 0xF
        signals[channel] = Signal(rng, secondary_chips(regs, 'a'), secondary_chips(regs, 'b'), shift)
        return regs

    for channel in active:
        case.command(channel, setup(channel, count), 'start')
        index[channel] = 1
    signals[idle] = Signal(rng, [], [], 4)
    index[idle] = rng.randrange(256)
    stop_at = (rng.choice(active), rng.randrange(dumps))
    restart_at = (rng.choice(active), rng.randrange(dumps))
    for k in range(dumps):
        count += rng.randrange(100000, 140000)
        if rng.random() < 0.3:
            case.marker(count, rng.choice([0, 0, 0, 1, 2, 0xFFFF]))
        ahead = count + rng.randrange(0, 300000)
        if k == stop_at[1]:
            case.command(stop_at[0], with_arm(regs_of[stop_at[0]], ahead), 'stop')
        if k == restart_at[1]:
            case.command(restart_at[0], setup(restart_at[0], ahead), 'start')
        for channel in active + [idle]:
            armed = case.armed.get(channel)
            if armed and armed[0] == 'start' and count + channel >= armed[1]:
                index[channel] = 1
            # A channel that was never started sends no TIC frame.
            if channel != idle and rng.random() < 0.15:
                case.tic({'type': 'tic', 'channel': channel, 'index': index[channel] & 0xFF, 'count': count + 7,
                          'overrun': rng.random() < 0.1})
            if kind == 'random' or (kind == 'mixed' and rng.random() < 0.2):
                acc = [rng.randrange(-(1 << 27), 1 << 27) for _ in range(16)]
            else:
                acc = signals[channel].accumulators(k)
            case.dump({'type': 'dump', 'channel': channel, 'index': index[channel] & 0xFF,
                       'count': count + channel, 'acc': acc, 'overrun': rng.random() < 0.05,
                       'lost': rng.random() < 0.05, 'applied': rng.random() < 0.5})
            index[channel] += 1
    case.lines.append('S')
    for channel in active + [idle]:
        state_reads(case, channel)
        if channel != idle:
            for name in ('GAIN_DLL', 'CODE_CFG', 'SEC_A3'):
                case.read(BLOCK + 64 * channel + REGISTERS[name], case.image[channel][name])
    case.lines.append('S')
    case.lines.append('O')
    # every frame is queued at once, so the engine runs with a backlog
    case.backlog = dumps * (channels + 1) > 2 * 24
    return case


def dump_frame(rng, channel, index, count, signal=None, k=0):
    acc = signal.accumulators(k) if signal else [rng.randrange(-(1 << 27), 1 << 27) for _ in range(16)]
    return {'type': 'dump', 'channel': channel, 'index': index & 0xFF, 'count': count, 'acc': acc,
            'overrun': rng.random() < 0.1}


def build_reset_case(seed, reference):
    """A reset while frames wait and a record is written, then accesses in the first cycle after it."""
    rng = random.Random(seed)
    case = Case(reference)
    channels = rng.sample(range(24), 3)
    signals = {}
    count = rng.getrandbits(40)
    for channel in channels:
        regs = with_arm(random_registers(rng, 'signal'), count)
        case.command(channel, regs, 'start')
        signals[channel] = Signal(rng, secondary_chips(regs, 'a'), secondary_chips(regs, 'b'),
                                  (regs['CODE_CFG'] >> 24) & 0xF)
    for k in range(12):
        count += 120000
        for channel in channels:
            case.dump(dump_frame(rng, channel, k + 1, count, signals[channel], k))
    case.lines.append(f'C {rng.randrange(0, 3000)}')
    case.reset(rng.randrange(1, 20))

    # first cycle after the reset: a read and a write, then every channel reads as stopped
    channel = channels[0]
    case.read(BLOCK + 64 * channel + READ_ONLY['STATE'], 0)
    case.write(BLOCK + 64 * channel + REGISTERS['GAIN_FLL'], 0x1234)
    case.read(BLOCK + 64 * channel + REGISTERS['GAIN_FLL'], 0x1234)
    # The channels run on in the sample domain, and their TIC frames write no record.
    for k in range(3):
        count += 120000
        for c in channels:
            case.dump(dump_frame(rng, c, k + 40, count))
            case.tic({'type': 'tic', 'channel': c, 'index': k + 40, 'count': count + 500, 'overrun': k == 1})
    case.lines.append('S')
    for c in channels:
        state_reads(case, c)

    # A restart after the reset tracks again. Its first frame is a TIC, which
    # begins the run and gives the state of the start.
    regs = with_arm(random_registers(rng, 'signal'), count + 1)
    case.command(channel, regs, 'start')
    signal = Signal(rng, secondary_chips(regs, 'a'), secondary_chips(regs, 'b'), (regs['CODE_CFG'] >> 24) & 0xF)
    case.tic({'type': 'tic', 'channel': channel, 'index': 0, 'count': count + 1 + rng.randrange(60000),
              'overrun': False})
    for k in range(8):
        count += 120000
        case.dump(dump_frame(rng, channel, k + 1, count, signal, k))
    case.lines.append('S')
    state_reads(case, channel)

    # a channel whose own flag clears reads as stopped, with its dump index
    case.running_flags([channel])
    for c in channels:
        state_reads(case, c)
    case.lines.append('O')
    return case


def build_budget_case(seed, reference):
    """The longest dump programs: shift 15 with both pilots searching 100-chip codes, and with both
    pilots synchronized from the start, on random accumulators."""
    rng = random.Random(seed)
    case = Case(reference)
    count = rng.getrandbits(40)
    channels = (3, 7, 11)
    for channel, lengths in zip(channels, (100 | (100 << 8), 0, 97 | (65 << 8))):
        regs = with_arm(random_registers(rng, 'signal'), count)
        regs['CODE_CFG'] = (regs['CODE_CFG'] & 0x7FFF) | (15 << 24)
        regs['SEC_CFG'] = lengths
        regs['T_LOSS'] = 0x80000000
        case.command(channel, regs, 'start')
    for k in range(30):
        count += 120000
        for channel in channels:
            case.dump(dump_frame(rng, channel, k + 1, count))
    case.lines.append('S')
    case.lines.append('O')
    return case


def build_edge_case(seed, reference):
    """Frames the engine drops, zero accumulators, extreme prompts and spaced dumps without a backlog."""
    rng = random.Random(seed)
    case = Case(reference)
    channel = rng.randrange(24)
    count = rng.getrandbits(40)
    regs = with_arm(random_registers(rng, 'signal'), count)
    regs['CODE_CFG'] = (regs['CODE_CFG'] & 0xF0FFFFFF) | (rng.choice([0, 15]) << 24)
    case.command(channel, regs, 'start')
    patterns = [[0] * 16, [-(1 << 27)] * 16, [(1 << 27) - 1] * 16,
                [(-1) ** i * ((1 << 27) - 1) for i in range(16)], [1 << 15] * 16, [-(1 << 15)] * 16]
    for k in range(40):
        count += 120000
        acc = patterns[k % len(patterns)] if k < 2 * len(patterns) else [rng.randrange(-(1 << 27), 1 << 27)
                                                                         for _ in range(16)]
        frame = {'type': 'dump', 'channel': channel, 'index': (k + 1) & 0xFF, 'count': count, 'acc': acc,
                 'overrun': False}
        case.dump(frame)
        if k % 7 == 3:
            case.dropped(dump_words(dict(frame, channel=24 + rng.randrange(8))))
            case.dropped([header(rng.choice([0, 5, 9, 15]), channel, 3, 0), 1, 2])
            case.marker(count + 5)
        case.lines.append('C 1500')
    case.lines.append('S')
    state_reads(case, channel)
    case.lines.append('O')
    case.backlog = False
    return case


def start_with_signal(rng, channel, arm, regs_of, signals, index):
    """Start registers armed at arm for a channel with its own signal."""
    regs = with_arm(random_registers(rng, 'signal'), arm)
    # thresholds low enough that every run keeps code lock on its signal
    regs['T_LOSS'] = 1000
    regs_of[channel] = regs
    shift = (regs['CODE_CFG'] >> 24) & 0xF
    signals[channel] = Signal(rng, secondary_chips(regs, 'a'), secondary_chips(regs, 'b'), shift)
    index[channel] = 1
    return regs


def build_resume_case(seed, reference):
    """Clock-loss releases over running, stopping, waiting and restarted channels.

    The first release skips one channel's stop and another's start, and leaves
    a start at R + 3 armed. The release of k = 25 finds advances that have
    fired and channels that still wait for their interrupted dump, and the
    one of k = 37 advances still to fire."""
    rng = random.Random(seed)
    case = Case(reference)
    running, stopping, skipped, late, ending = rng.sample(range(24), 5)
    count = rng.getrandbits(40)
    signals, index, regs_of = {}, {}, {}

    def setup(channel, arm):
        return start_with_signal(rng, channel, arm, regs_of, signals, index)

    for channel in (running, stopping, ending):
        case.command(channel, setup(channel, count), 'start')
    active = [running, stopping, ending]
    # k -> (V past the last frames, ADVANCE) of each release after them
    releases = {14: [(50000, rng.randrange(3000, 700000))], 24: [(50000, rng.randrange(1, 5000))],
                25: [(70000, rng.randrange(1, 5000))], 36: [(50000, rng.randrange(1, 200))],
                37: [(50000, rng.randrange(1, 200))]}
    for k in range(50):
        count += 120000
        if rng.random() < 0.3:
            case.marker(count)
        if k == 10:
            case.command(ending, with_arm(regs_of[ending], count + 1300000), 'stop')
        if k == 12:
            frozen = count + 2 * 120000 + 50000
            advance = releases[14][0][1]
            case.command(stopping, with_arm(regs_of[stopping], frozen + 1 + rng.randrange(advance)), 'stop')
            case.command(skipped, setup(skipped, frozen + 4 + rng.randrange(advance - 1)), 'start')
            case.command(late, setup(late, frozen + 1 + advance + 3), 'start')
        for channel in list(active):
            armed = case.armed.get(channel)
            if armed and armed[0] == 'stop' and count + channel > armed[1]:
                active.remove(channel)
                continue
            if rng.random() < 0.15:
                case.tic({'type': 'tic', 'channel': channel, 'index': index[channel] & 0xFF, 'count': count + 7,
                          'chip': rng.getrandbits(14), 'cfrac': rng.getrandbits(32),
                          'sub_phase': rng.getrandbits(32), 'sub_cycles': rng.getrandbits(32),
                          'carr_phase': rng.getrandbits(32), 'carr_cycles': rng.getrandbits(32),
                          'overrun': rng.random() < 0.1})
            case.dump({'type': 'dump', 'channel': channel, 'index': index[channel] & 0xFF,
                       'count': count + channel, 'acc': signals[channel].accumulators(k),
                       'overrun': rng.random() < 0.05})
            index[channel] += 1
        armed = case.armed.get(late)
        if armed and late not in active and count + 120000 >= armed[1]:
            active.append(late)
        for offset, advance in releases.get(k, []):
            case.release(count + offset, advance)
            count += advance
    case.lines.append('S')
    for channel in (running, stopping, skipped, late, ending):
        state_reads(case, channel)
    case.lines.append('S')
    case.lines.append('O')
    return case


def build_skip_edge_case(seed, reference, place):
    """Starts and stops armed at V, V + 1, R + 2 and R + 3 of two releases.

    The first release's range lies inside one period of the 32-bit count. The
    second one's is placed at a multiple B of 2^32 by place: 'end' ends it at
    B - 1, 'start' begins it at B, and 'cross' runs it over B with two more
    commands armed at B - 1 and B."""
    rng = random.Random(seed)
    case = Case(reference)
    order = rng.sample(range(24), 19)
    plain, stoppers, starters = order[0], [order[1:5], order[5:9]], [order[9:13], order[13:17]]
    inside = order[17:19]
    signals, index, regs_of = {}, {}, {}

    def setup(channel, arm):
        return start_with_signal(rng, channel, arm, regs_of, signals, index)

    # place the second release against the 2^32 boundary
    first_at, second_at, offset = 8, 18, 50000
    advances = [rng.randrange(1, 5000), rng.randrange(1, 5000)]
    boundary = (rng.getrandbits(15) + 1) << 32
    if place == 'end':
        frozen = boundary - advances[1] - 4
    elif place == 'start':
        frozen = boundary - 1
    else:
        frozen = boundary - 2 - rng.randrange(advances[1] + 2)
    first, last = (frozen + 1) & MASK32, (frozen + advances[1] + 3) & MASK32
    assert {'end': last == MASK32, 'start': first == 0, 'cross': last < first}[place], place
    count = frozen - offset - (second_at + 1) * 120000 - advances[0]

    # running channels, and the stops and starts that meet each release
    active = [plain, *stoppers[0], *stoppers[1]]
    if place == 'cross':
        active.append(inside[0])
    for channel in active:
        case.command(channel, setup(channel, count), 'start')
    waiting = []
    for k in range(30):
        count += 120000
        if rng.random() < 0.3:
            case.marker(count)
        for n, at in enumerate((first_at, second_at)):
            if k != at - 2:
                continue
            frozen = count + 2 * 120000 + offset
            edges = [frozen, frozen + 1, frozen + advances[n] + 3, frozen + advances[n] + 4]
            for channel, arm in zip(stoppers[n], edges):
                case.command(channel, with_arm(regs_of[channel], arm), 'stop')
            for channel, arm in zip(starters[n], edges):
                case.command(channel, setup(channel, arm), 'start')
                waiting.append(channel)
            if n == 1 and place == 'cross':
                case.command(inside[0], with_arm(regs_of[inside[0]], boundary - 1), 'stop')
                case.command(inside[1], setup(inside[1], boundary), 'start')
                waiting.append(inside[1])
        for channel in list(active):
            armed = case.armed.get(channel)
            if armed and armed[0] == 'stop' and count + channel > armed[1]:
                active.remove(channel)
                continue
            case.dump({'type': 'dump', 'channel': channel, 'index': index[channel] & 0xFF,
                       'count': count + channel, 'acc': signals[channel].accumulators(k),
                       'overrun': rng.random() < 0.05})
            index[channel] += 1
        for n, at in enumerate((first_at, second_at)):
            if k == at:
                case.release(count + offset, advances[n])
                count += advances[n]
        for channel in list(waiting):
            armed = case.armed.get(channel)
            if armed is None:
                waiting.remove(channel)
            elif count + 120000 >= armed[1]:
                waiting.remove(channel)
                active.append(channel)
    case.lines.append('S')
    for channel in order:
        state_reads(case, channel)
    case.lines.append('S')
    case.lines.append('O')
    return case


def build_commands_case(seed, reference):
    """Start-register writes and commands that meet a pending command, and frames that carry losses.

    One channel is started ahead of its frames and meets, in turn: writes while its start waits
    (refused), a stop after them (refused), a start that re-arms the same set, a write and a CMD
    in the bus accesses right after a CMD (no wait, so they meet the engine's service), gains
    written while it waits (taken), and writes after the run has begun (taken). A second
    channel's stop is written during the first channel's wait and must not be held by it."""
    rng = random.Random(seed)
    case = Case(reference)
    first, second = rng.sample(range(24), 2)
    count = rng.getrandbits(40)
    regs = {channel: with_arm(random_registers(rng, 'signal'), count + 10) for channel in (first, second)}
    signals = {channel: Signal(rng, secondary_chips(regs[channel], 'a'), secondary_chips(regs[channel], 'b'),
                               (regs[channel]['CODE_CFG'] >> 24) & 0xF) for channel in (first, second)}
    case.command(second, regs[second], 'start')
    case.dump(dump_frame(rng, second, 1, count + 20, signals[second]))

    # the start waits for its count, and its set refuses writes
    case.command(first, regs[first], 'start')
    case.lines.append('S')
    state_reads(case, first)
    for name in ('CARR_BASE', 'START_CARR', 'SEC_B3', 'ARM_LO', 'AID_SUB'):
        case.register_write(first, name, rng.getrandbits(32) & WRITABLE.get(name, MASK32))
    for name in ('GAIN_DLL', 'T_LOSS'):
        value = rng.getrandbits(16)
        case.register_write(first, name, value)
        case.armed[first][2].regs[name] = value
    case.lines.append('S')
    state_reads(case, first)
    for name in ('CARR_BASE', 'START_CARR', 'ARM_LO', 'GAIN_DLL'):
        case.read(BLOCK + 64 * first + REGISTERS[name], case.image[first][name])
    case.cmd(first, 'stop')
    state_reads(case, first)

    # a start written again takes the same set, and a write right behind it is refused
    case.lines.append('S')
    case.cmd(first, 'start', settle=False)
    case.register_write(first, 'CODE_BASE', rng.getrandbits(32))
    case.register_write(first, 'GAIN_FLL', 0x0123)
    case.armed[first][2].regs['GAIN_FLL'] = 0x0123
    case.lines.append('S')
    state_reads(case, first)
    case.cmd(first, 'start')

    # another channel's stop is not held by the first channel's wait
    stop_at = count + 900000
    case.register_write(second, 'ARM_LO', stop_at & MASK32)
    case.register_write(second, 'ARM_HI', (stop_at >> 32) & 0xFFFF)
    case.cmd(second, 'stop')
    state_reads(case, second)

    # the run begins at the first frame at or after the count, then writes are taken
    for k in range(6):
        for channel in (first, second):
            case.dump(dump_frame(rng, channel, k + 2 - (channel == first), count + 120000 * (k + 1) + channel,
                                 signals[channel], k))
        if k == 2:
            case.lines.append('S')
            state_reads(case, first)
            case.register_write(first, 'START_SUB', 0x5555_0000)
            case.read(BLOCK + 64 * first + REGISTERS['START_SUB'], 0x5555_0000)
    case.lines.append('S')
    for channel in (first, second):
        state_reads(case, channel)

    # a restart whose stop comes right behind its CMD, with the ARM write refused
    restart = count + 2000000
    regs[first] = with_arm(regs[first], restart)
    case.command(first, regs[first], 'start', settle=False)
    case.register_write(first, 'ARM_LO', (restart + 50000) & MASK32)
    case.cmd(first, 'stop', settle=False)
    case.cmd(first, 'stop')
    state_reads(case, first)
    case.lines.append('S')
    case.lines.append('O')
    return case


def build_model_case(path, reference):
    """Frames, register writes and commands of the system model running a test case, closed loop.

    The engine of the model is replayed: every channel-block write and every frame in its order,
    with the model's records, starts, stops and updates as the expected output."""
    sys.path.insert(0, str(ROOT))
    from model import engine as system, gen, records

    setup = gen.normalize(gen.load_case(str(path)))
    samples, program = gen.generate(setup)
    writes, program_stops = system.parse_program(program)
    stops = system.merge_stops(setup, program_stops)
    case = Case(reference)
    messages = case.expected_updates

    class Loop(reference):
        def start(self):
            msg = super().start()
            messages.append((MSG_START, self.channel, 0, msg['arm'], msg['w_carr'], msg['w_code'],
                             msg['w_sub'], 0, msg['chip'], msg['cfrac'], msg['sub_phase'],
                             msg['carr_phase'], msg['code_len'], msg['epochs'] - 1))
            return msg

        def process_dump(self, frame):
            record, update = super().process_dump(frame)
            if update is not None:
                messages.append((MSG_UPDATE, self.channel, update['target'] & 0xFF, None,
                                 update['w_carr'] & MASK32, update['w_code'] & MASK32,
                                 update['w_sub'] & MASK32, update['dtheta'] & MASK32))
            return record, update

    class Recorder(system.Engine):
        def __init__(self, tic_period):
            super().__init__(tic_period)
            self.loop_class = Loop

        def write(self, count, address, data):
            block = system.CHANNEL_BLOCK <= address < system.CHANNEL_BLOCK + 24 * system.CHANNEL_WORDS
            command = block and (address - system.CHANNEL_BLOCK) % system.CHANNEL_WORDS == 0
            if command:
                case.lines.append('S')
            if block:
                case.write(address, data)
            if command:
                case.lines.append('S')
                channel = (address - system.CHANNEL_BLOCK) // system.CHANNEL_WORDS
                if data & 3 == system.CMD_STOP:
                    regs = self.regs[channel]
                    messages.append((MSG_STOP, channel, 0, regs.get('ARM_LO', 0) | (regs.get('ARM_HI', 0) << 32)))
            super().write(count, address, data)

        def handle(self, frame):
            case.frame(records.frame_words(frame))
            if frame['type'] != 'marker':
                case.overruns += bool(frame.get('overrun'))
            super().handle(frame)

        # The release frame follows the frames before it, as in Case.release.
        def release(self, frozen, advance, position):
            case.frame(release_words(frozen, advance))
            before = len(self.deferred)
            overruns = [loop.overruns if loop is not None else 0 for loop in self.loops]
            super().release(frozen, advance, position)
            for _, channel, arm in self.deferred[before:]:
                messages.append((MSG_STOP, channel, 0, arm & MASK32))
            case.overruns += sum(loop.overruns if loop is not None else 0 for loop in self.loops) - sum(overruns)

        def send_advance(self, channel, arm, message):
            messages.append((MSG_ADVANCE, channel, 0, arm & MASK32, None, None, None, None, message['chip'],
                             message['cfrac'], message['sub_phase'], message['carr_phase'],
                             self.loops[channel].code_len, None, message['sub_cycles'] & MASK32,
                             message['carr_cycles'] & MASK32))
            super().send_advance(channel, arm, message)

    engine = Recorder(setup['tic_period'])
    samples = np.asarray(samples, dtype=np.uint8)
    ci, cq = samples & 15, samples >> 4
    cursor, file_position, count = 0, 0, 0
    for stop in stops:
        stop_file = stop['at'] - (count - file_position)
        cursor = engine.run(ci[file_position:stop_file], cq[file_position:stop_file], count, writes, cursor)
        held = stop['held_samples']
        count = stop['at'] + stop['length_samples'] + held
        engine.release(stop['at'] - 1, stop['length_samples'] + held, count)
        file_position = stop_file + held
    engine.run(ci[file_position:], cq[file_position:], count, writes, cursor)
    case.expected_queue = [[w & MASK32 for w in words] for _, words in engine.stream]
    case.lines.append('S')
    case.lines.append('O')
    return case


# SIMULATION

def build_simulator(build):
    build.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / 'rtl/chorus_pkg.sv'] + sorted((ROOT / 'rtl').glob('loop_*.sv')) + [HERE / 'tb_loop_engine.sv']
    binary = build / 'obj' / 'tb_loop_engine'
    newest = max(path.stat().st_mtime for path in sources)
    if binary.exists() and binary.stat().st_mtime > newest:
        return binary
    command = ['verilator', '--binary', '--timing', '-j', '8', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'tb_loop_engine', '-Mdir', str(build / 'obj'), '-o', 'tb_loop_engine',
               *map(str, sources)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def simulate(binary, stimulus, output, seed, ready=100, delay=0, gap=0, traffic=False):
    result = subprocess.run([str(binary), f'+stim={stimulus}', f'+out={output}', f'+seed={seed}',
                             f'+ready={ready}', f'+delay={delay}', f'+gap={gap}', f'+traffic={int(traffic)}'],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f'simulation failed: {result.stdout[-2000:]}')
    return output.read_text().splitlines()


# COMPARISON

def message_fields(got, want):
    """Fields of one message that its kind defines."""
    kind = want[0]
    if kind == MSG_UPDATE:
        return [got[0], got[1], got[2], got[4], got[5], got[6], got[7]], [want[0], want[1], want[2], *want[4:8]]
    if kind == MSG_STOP:
        return [got[0], got[1], got[3]], [want[0], want[1], want[3]]
    if kind == MSG_ADVANCE:
        fields = [0, 1, 3, 8, 9, 10, 11, 12, 14, 15]
        return [got[n] for n in fields], [want[n] for n in fields]
    return [got[0], got[1], *got[3:7], *got[8:14]], [want[0], want[1], *want[3:7], *want[8:14]]


def parse(lines):
    """Splits the simulation output into segments at each reset."""
    segments = [{'queue': [], 'updates': []}]
    current, reads, cycles, errors, overruns, collisions, releases = [], [], [], [], None, [], []
    finished = False
    for line in lines:
        fields = line.split()
        if fields[0] == 'Q':
            current.append(int(fields[1], 16))
            if fields[2] == '1':
                segments[-1]['queue'].append(current)
                current = []
        elif fields[0] == 'U':
            segments[-1]['updates'].append([int(fields[1]), int(fields[2]), int(fields[3])]
                                           + [int(v, 16) for v in fields[4:14]] + [int(fields[14])]
                                           + [int(v, 16) for v in fields[15:17]])
        elif fields[0] == 'X':
            current = []
            segments.append({'queue': [], 'updates': []})
        elif fields[0] == 'R':
            reads.append((int(fields[1], 16), int(fields[2], 16)))
        elif fields[0] == 'T':
            if fields[1] == '1':
                cycles.append(int(fields[2]))
            elif fields[1] in ('8', '9'):
                releases.append((int(fields[1]), int(fields[2])))
        elif fields[0] == 'O':
            overruns = (int(fields[1]), int(fields[2]), int(fields[3]))
        elif fields[0] == 'K':
            collisions.append(int(fields[1]))
        elif fields[0] == 'E':
            errors.append(line)
        elif fields[0] == 'D':
            finished = True
        else:
            errors.append(f'unparsed output line: {line}')
    if not finished:
        errors.append('simulation output has no closing line')
    if current:
        errors.append(f'record without its last word: {current}')
    return segments, reads, cycles, errors, overruns, collisions, releases


def compare_lists(name, got, want, prefix, errors):
    if prefix:
        if len(got) > len(want):
            errors.append(f'{len(got)} {name}s before the reset, at most {len(want)} expected')
    elif len(got) != len(want):
        errors.append(f'{len(got)} {name}s, expected {len(want)}')
    for n, (a, b) in enumerate(zip(got, want)):
        if name == 'message':
            a, b = message_fields(a, b)
        if a != b:
            errors.append(f'{name} {n}: got {[hex(v) for v in a]} expected {[hex(v) for v in b]}')
            if len(errors) > 30:
                return


def compare(case, lines, collide=False):
    """Returns (errors, cycles of every dump frame)."""
    segments, reads, cycles, errors, overruns, collisions, releases = parse(lines)
    case.release_cycles = releases
    if collide and not any(collisions):
        errors.append('the background traffic never held the sequencer')
    expected = case.earlier + [(case.expected_queue, case.expected_updates)]
    if len(segments) != len(expected):
        errors.append(f'{len(segments)} segments between resets, expected {len(expected)}')
    for n, (segment, (queue, updates)) in enumerate(zip(segments, expected)):
        prefix = n < len(expected) - 1
        compare_lists('record', segment['queue'], queue, prefix, errors)
        compare_lists('message', segment['updates'], updates, prefix, errors)
    if len(reads) != len(case.reads):
        errors.append(f'{len(reads)} register reads, expected {len(case.reads)}')
    for got, want in zip(reads, case.reads):
        if got != want:
            errors.append(f'register {got[0]:06x}: got {got[1]:08x} expected {want[1]:08x}')
    if overruns is None:
        errors.append('no overrun report')
    else:
        if overruns[0] != case.overruns:
            errors.append(f'overruns output {overruns[0]}, expected {case.overruns}')
        if case.backlog is not None and overruns[1] != case.backlog:
            errors.append(f'busy_backlog seen {overruns[1]}, expected {int(case.backlog)}')
        if overruns[2] != case.refused:
            errors.append(f'refused output {overruns[2]}, expected {case.refused}')
    return errors, cycles


def run(seed, kind='signal', dumps=60, channels=6, ready=100, delay=0, gap=0,
        build=None, traffic=False, collide=None):
    """collide: the background traffic must have held the sequencer at least once (default: with traffic)."""
    build = pathlib.Path(build or '/tmp/loop_bench')
    reference = load_reference()
    if kind == 'reset':
        case = build_reset_case(seed, reference)
    elif kind == 'edge':
        case = build_edge_case(seed, reference)
    elif kind == 'budget':
        case = build_budget_case(seed, reference)
    elif kind == 'resume':
        case = build_resume_case(seed, reference)
    elif kind == 'commands':
        case = build_commands_case(seed, reference)
    elif kind.startswith('skip-'):
        case = build_skip_edge_case(seed, reference, kind[5:])
    elif kind.endswith('.json'):
        case = build_model_case(ROOT / kind, reference)
    else:
        case = build_case(seed, reference, dumps=dumps, channels=channels, kind=kind)
    binary = build_simulator(build)
    label = pathlib.Path(kind).stem
    stimulus = build / f'stimulus_{label}_{seed}.txt'
    stimulus.write_text('\n'.join(case.lines) + '\n')
    lines = simulate(binary, stimulus, build / f'output_{label}_{seed}.txt', seed, ready, delay, gap, traffic)
    return compare(case, lines, traffic if collide is None else collide)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seeds', type=int, nargs='+', default=[1])
    parser.add_argument('--kind', default='signal',
                        help='signal, random, mixed, reset, edge, budget, resume, commands, skip-end, skip-start, '
                             'skip-cross, or a test case such as '
                             'tests/cases/smoke.json')
    parser.add_argument('--dumps', type=int, default=60)
    parser.add_argument('--channels', type=int, default=6)
    parser.add_argument('--ready', type=int, default=100)
    parser.add_argument('--delay', type=int, default=0)
    parser.add_argument('--gap', type=int, default=0)
    parser.add_argument('--traffic', action='store_true', help='bus reads and rewrites while frames are handled')
    parser.add_argument('--build', default='/tmp/loop_bench')
    args = parser.parse_args()
    passed = failed = 0
    worst = 0
    for seed in args.seeds:
        errors, cycles = run(seed, args.kind, args.dumps, args.channels, args.ready,
                             args.delay, args.gap, args.build, args.traffic)
        worst = max([worst] + cycles)
        if errors:
            failed += 1
            print(f'seed {seed}: FAIL')
            for error in errors[:25]:
                print('  ' + error)
        else:
            passed += 1
            print(f'seed {seed}: pass, {len(cycles)} dumps, at most {max(cycles, default=0)} cycles per dump')
    print(f'worst dump: {worst} cycles')
    print(f'{passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
