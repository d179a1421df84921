import argparse
import inspect
import os

import numpy as np

from . import capture
from .channel import MAX_CODE, Channel
from .clockloss import advance_message
from .records import marker_record

MASK32 = (1 << 32) - 1
NUM_CHANNELS = 24
DEFAULT_TIC = 120000
MIN_ARM_AHEAD = 1 << 16
RESUME_ARM = 1 << 16            # advance, after its interrupted boundary
STOP_ARM = 1 << 18              # cancelling stop after R, past the longest wait of the release frame

# REGISTER MAP
GLOBAL_REGISTERS = {
    'CONTROL': 0x0003, 'IRQ_STATUS': 0x0004, 'IRQ_ENABLE': 0x0005, 'IRQ_LEVEL': 0x0008,
    'TIC_PERIOD': 0x0009, 'FE_GAIN': 0x000A, 'LED': 0x000B,
    'LANE0_DELAY': 0x0010, 'LANE1_DELAY': 0x0011, 'LANE2_DELAY': 0x0012, 'LANE3_DELAY': 0x0013,
}
CHANNEL_BLOCK = 0x1000
CHANNEL_WORDS = 64
CHANNEL_REGISTERS = {
    'CMD': 0x00, 'ARM_LO': 0x01, 'ARM_HI': 0x02, 'CODE_CFG': 0x03,
    'CARR_BASE': 0x04, 'CODE_BASE': 0x05, 'SUB_BASE': 0x06,
    'START_CHIP': 0x07, 'START_CFRAC': 0x08, 'START_SUB': 0x09, 'START_CARR': 0x0A,
    'GAIN_PLL_P': 0x0B, 'GAIN_PLL_I': 0x0C, 'GAIN_FLL': 0x0D, 'GAIN_DLL': 0x0E, 'GAIN_SLL': 0x0F,
    'AID_CODE': 0x10, 'AID_SUB': 0x11, 'T_LOSS': 0x12, 'T_SUB': 0x13, 'T_CARR': 0x14,
    'SEC_CFG': 0x15,
    'SEC_A0': 0x16, 'SEC_A1': 0x17, 'SEC_A2': 0x18, 'SEC_A3': 0x19,
    'SEC_B0': 0x1A, 'SEC_B1': 0x1B, 'SEC_B2': 0x1C, 'SEC_B3': 0x1D, 'SUB_CHECK': 0x1E,
}
CHANNEL_NAMES = {offset: name for name, offset in CHANNEL_REGISTERS.items()}
SIGNED_16 = {'GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL'}
PER_DUMP = SIGNED_16 | {'T_LOSS', 'T_SUB', 'T_CARR', 'SUB_CHECK'}
START_REGISTERS = set(CHANNEL_REGISTERS) - PER_DUMP - {'CMD'}
CODE_MEMORY = 0x10000
CODE_WORDS_PER_CHANNEL = 2048

CMD_START = 1
CMD_STOP = 2

READ_ONLY = ('STATE', 'CARR_WORD', 'CODE_WORD', 'SUB_WORD', 'CODE_LI', 'SUB_LI', 'CARR_LI', 'CH_OVERRUNS')

# STATE bits of the register block
STATE_RUNNING = 0x3F          # running, lock and sync, shown only while the channel runs
STATE_PENDING = 1 << 6
STATE_REFUSED = 1 << 7

# same-sample order: a dump at a TIC belongs to the epoch before it
EVENT_ORDER = {'dump': 0, 'marker': 1, 'tic': 2}


# HOST PROGRAM

def parse_program(lines):
    writes = []
    stops = []
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text:
            continue
        if text.startswith('#'):
            fields = text[1:].split()
            if fields and fields[0] == 'STOP':
                stops.append({'at': int(fields[1]), 'length_samples': int(fields[2])})
            continue
        fields = text.split()
        if len(fields) != 4 or fields[0] != 'W':
            raise ValueError(f'program line {number} not understood: {text!r}')
        writes.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16) & MASK32))

    # Writes keep their file order within one count.
    order = sorted(range(len(writes)), key=lambda position: writes[position][0])
    return [writes[position] for position in order], stops


def merge_stops(case, program_stops):
    # The held count is reported by the RTL. Without a report the model
    # assumes the hold ends on the first sample back.
    stops = []
    for stop in sorted(case['clock_stops'], key=lambda stop: stop['at']):
        stops.append({'at': stop['at'], 'length_samples': stop['length_samples'],
                      'held_samples': stop.get('held_samples', 0)})
    listed = sorted((stop['at'], stop['length_samples']) for stop in program_stops)
    if listed and listed != [(stop['at'], stop['length_samples']) for stop in stops]:
        raise ValueError('clock stops in the program differ from the case')
    previous = 0
    for stop in stops:
        if stop['at'] < previous:
            raise ValueError('clock stops overlap')
        previous = stop['at'] + stop['length_samples'] + stop['held_samples']
    return stops


def lane_slips(writes):
    slips = [0] * 4
    for count, address, data in writes:
        lane = address - GLOBAL_REGISTERS['LANE0_DELAY']
        if 0 <= lane < 4:
            slip = (data >> 8) & 3
            if count > 0 and slip != slips[lane]:
                raise ValueError('the model takes lane slips only from writes at count 0')
            slips[lane] = slip
    return slips


# SYSTEM MODEL

class Engine:

    def __init__(self, tic_period=DEFAULT_TIC):
        from .loop import LoopChannel
        self.loop_class = LoopChannel
        self.memory = np.zeros((NUM_CHANNELS, 4, MAX_CODE), dtype=np.uint8)
        self.channels = [Channel(self.memory[channel], channel) for channel in range(NUM_CHANNELS)]
        self.regs = [dict() for _ in range(NUM_CHANNELS)]
        self.loops = [None] * NUM_CHANNELS
        self.armed_loops = [None] * NUM_CHANNELS
        self.armed_stops = [None] * NUM_CHANNELS
        self.marks = [None] * NUM_CHANNELS     # 'wait' or 'skip' to the interrupted dump, or the advance's count
        self.report = None
        self.deferred = []
        self.pending = [None] * NUM_CHANNELS      # armed count of a start not yet begun
        self.spoiled = [False] * NUM_CHANNELS     # a start register write refused since the last CMD
        self.refused = 0                          # CMD_REFUSED, wrapping at 16 bits
        self.dropped = 0                          # QUEUE_DROPPED
        self.tic_period = tic_period
        self.next_tic = 0
        self.records = {channel: [] for channel in range(NUM_CHANNELS)}
        self.markers = []
        self.stream = []
        self.windows = []

    # REGISTER WRITES

    def write(self, count, address, data):
        if address == GLOBAL_REGISTERS['TIC_PERIOD']:
            self.tic_period = max(1000, data & 0xFFFFFF)
        elif CODE_MEMORY <= address < CODE_MEMORY + NUM_CHANNELS * CODE_WORDS_PER_CHANNEL:
            channel, offset = divmod(address - CODE_MEMORY, CODE_WORDS_PER_CHANNEL)
            bits = (data >> np.arange(32, dtype=np.int64)) & 1
            self.memory[channel, :, 8 * offset:8 * offset + 8] = bits.reshape(8, 4).T
        elif CHANNEL_BLOCK <= address < CHANNEL_BLOCK + NUM_CHANNELS * CHANNEL_WORDS:
            channel, offset = divmod(address - CHANNEL_BLOCK, CHANNEL_WORDS)
            if offset not in CHANNEL_NAMES:
                raise ValueError(f'write to unknown channel register {address:06x}')
            name = CHANNEL_NAMES[offset]
            if name == 'CMD':
                if data & 3 in (CMD_START, CMD_STOP):
                    if self.spoiled[channel]:
                        self.spoiled[channel] = False
                        self.refuse()
                    else:
                        self.command(channel, data & 3)
                return
            if name in START_REGISTERS and self.pending[channel] is not None:
                self.spoiled[channel] = True
                self.refuse()
                return
            self.regs[channel][name] = data

            # The loop engine reads gains and thresholds at every dump.
            armed = self.armed_loops[channel]
            for loop in (self.loops[channel], armed[1] if armed else None):
                if loop is not None and name in PER_DUMP and hasattr(loop, 'regs'):
                    loop.regs[name] = data

    def refuse(self):
        self.refused = (self.refused + 1) & 0xFFFF

    def state_bits(self, channel):
        """Bits 6 and 7 of STATE, which the register block adds to the loop engine's record."""
        bits = STATE_PENDING if self.pending[channel] is not None else 0
        return bits | (STATE_REFUSED if self.spoiled[channel] else 0)

    def registers(self, channel):
        """The read-only words of a channel block: the loop engine's record, with STATE bits 0 to 5
        only while the channel runs in the sample domain"""
        loop = self.loops[channel]
        words = dict(loop.state) if loop is not None and hasattr(loop, 'state') else dict.fromkeys(READ_ONLY, 0)
        if not self.channels[channel].running:
            words['STATE'] &= ~STATE_RUNNING
        words['STATE'] |= self.state_bits(channel)
        return words

    # The command is taken as sent at its write. A start stays pending until
    # the channel's first frame at or after its count, when the run begins, or
    # until a clock-loss release that finds it fired.
    def command(self, channel, kind):
        regs = self.regs[channel]
        arm = (regs.get('ARM_LO', 0) & MASK32) | ((regs.get('ARM_HI', 0) & 0xFFFF) << 32)
        hardware = self.channels[channel]
        if kind == CMD_START:
            loop = self.loop_class(channel, dict(regs))
            message = loop.start()
            hardware.start(**message)
            taken = hardware.armed is not None and hardware.armed['arm'] == message['arm']
            self.armed_loops[channel] = (message['arm'], loop) if taken else None
            self.armed_stops[channel] = None
            self.pending[channel] = message['arm']
        elif kind == CMD_STOP:
            hardware.stop(arm)
            taken = hardware.armed is not None and hardware.armed['arm'] == arm
            self.armed_stops[channel] = arm if taken else None
            self.armed_loops[channel] = None
            self.pending[channel] = None

    # FRAMES

    def handle(self, frame):
        kind = frame['type']
        if kind == 'marker':
            # Queue admission is not modelled, so every epoch is admitted and
            # only TICs lost in the read-out count as dropped.
            self.dropped = (self.dropped + frame.get('lost_tics', 0)) & 0xFFFF
            words = marker_record(frame['count'], self.dropped)
            self.markers.append(words)
            self.stream.append((None, words))
            return
        channel = frame['channel']
        armed = self.armed_loops[channel]
        if armed is not None and frame['count'] >= armed[0]:
            self.loops[channel] = armed[1]
            self.armed_loops[channel] = None
            self.marks[channel] = None
        if self.pending[channel] is not None and frame['count'] >= self.pending[channel]:
            self.pending[channel] = None
        loop = self.loops[channel]
        if getattr(loop, 'beginning', False):
            loop.begin()
        if kind == 'dump' and self.marks[channel] is not None:
            words = self.resume_dump(channel, frame)
        elif kind == 'dump':
            words, update = loop.process_dump(frame)
            if update is not None:
                self.channels[channel].update(**update)
        else:
            words = loop.tic_record(frame)
            if words is None:
                return
        self.records[channel].append(words)
        self.stream.append((channel, words))

    def settle(self, now):
        for channel in range(NUM_CHANNELS):
            armed = self.armed_loops[channel]
            if armed is not None and armed[0] < now:
                self.loops[channel] = armed[1]
                self.armed_loops[channel] = None
                self.marks[channel] = None
            stop = self.armed_stops[channel]
            if stop is not None and stop < now:
                if self.loops[channel] is not None and hasattr(self.loops[channel], 'stop'):
                    self.loops[channel].stop()
                self.armed_stops[channel] = None
                self.marks[channel] = None

    # SAMPLE LOOP

    def run(self, ci, cq, count0, writes, first_write=0, blank=None):
        if blank is not None and not np.any(blank):
            blank = None
        if blank is not None and 'blank' not in inspect.signature(Channel.run).parameters:
            raise NotImplementedError('the channel model does not take the blank flag yet')
        position = count0
        end = count0 + len(ci)
        cursor = first_write
        while cursor < len(writes) and writes[cursor][0] < position:
            self.write(*writes[cursor])
            cursor += 1

        while position < end:
            while self.deferred and self.deferred[0][0] <= position:
                _, channel, arm = self.deferred.pop(0)
                self.channels[channel].stop(arm)

            # Stop after every dump boundary so that its update reaches the
            # channel before the boundary that the update targets.
            stop = end
            if self.deferred:
                stop = min(stop, self.deferred[0][0])
            if cursor < len(writes):
                stop = min(stop, writes[cursor][0] + 1)
            for hardware in self.channels:
                event = hardware.next_event()
                if event is not None and event >= position:
                    stop = min(stop, event + 1)
            stop = max(stop, position + 1)

            # A new period takes effect after the next TIC.
            tics = []
            while self.next_tic < stop:
                tics.append(self.next_tic)
                self.next_tic += self.tic_period

            events = []
            flags = {} if blank is None else {'blank': blank[position - count0:stop - count0]}
            for hardware in self.channels:
                events += hardware.run(ci[position - count0:stop - count0],
                                       cq[position - count0:stop - count0], position, self.tic_period,
                                       tics, **flags)
            events += [{'type': 'marker', 'count': tic} for tic in tics]
            events.sort(key=lambda event: (event['count'], EVENT_ORDER[event['type']],
                                           event.get('channel', -1)))
            for event in events:
                self.handle(event)
            self.settle(stop)

            position = stop
            while cursor < len(writes) and writes[cursor][0] < position:
                self.write(*writes[cursor])
                cursor += 1
        return cursor

    # CLOCK-LOSS RESUME

    def skipped(self, arm):
        frozen, advance = self.report
        return ((arm - frozen - 1) & MASK32) <= advance + 2

    def release(self, frozen, advance, position):
        # The next TIC is the first multiple of the period at or after R.
        self.next_tic = -(-position // self.tic_period) * self.tic_period
        for hardware in self.channels:
            hardware.release(frozen, advance)
        self.report = (frozen, advance)
        stop_arm = position + STOP_ARM
        for channel in range(NUM_CHANNELS):
            loop = self.loops[channel]
            start = self.armed_loops[channel]
            stop = self.armed_stops[channel]
            if (start is not None and self.skipped(start[0])) or (stop is not None and self.skipped(stop)):
                # A start armed up to V + 3 has fired in the channel, so the
                # stop reaches it after the first samples back.
                self.deferred.append((position + 3, channel, stop_arm))
                self.armed_loops[channel] = None
                self.armed_stops[channel] = stop_arm if stop is not None else None
                if loop is None:
                    loop = self.loops[channel] = self.loop_class(channel, dict(self.regs[channel]))
                if start is not None:
                    loop.stop()
                    self.pending[channel] = None
                loop.overruns = min(0xFFFF, loop.overruns + 1)
                self.marks[channel] = None
            elif getattr(loop, 'beginning', False) and loop.running and start is None:
                # A start that fired up to V before the engine saw a frame of the
                # channel begins here, and the channel resumes as a running one.
                loop.begin()
                self.pending[channel] = None
                self.marks[channel] = 'wait'
            elif self.marks[channel] is not None:
                # An advance that has fired leaves the channel in step up to V,
                # so it waits for its next interrupted dump and discards up to it.
                mark = self.marks[channel]
                if mark not in ('wait', 'skip') and (mark - frozen - 4) & MASK32 >= 1 << 31:
                    self.marks[channel] = 'skip'
                else:
                    loop.lost = True
                    loop.sub_lock = loop.carr_lock = False
                    self.marks[channel] = None
            elif loop is not None and loop.tracking and start is None:
                self.marks[channel] = 'wait'
            # The carried state of a channel still running jumps the outage.
            if loop is not None and loop.running:
                loop.carried.release(frozen, advance)

    def send_advance(self, channel, arm, message):
        self.channels[channel].advance(arm=arm, **message)
        self.loops[channel].carried.advance(arm=arm, **message)

    def resume_dump(self, channel, frame):
        loop = self.loops[channel]
        mark = self.marks[channel]
        frozen, advance = self.report
        count = frame['count'] & MASK32
        if mark in ('wait', 'skip'):
            if not 1 <= (count - frozen - 1) & MASK32 < 1 << 31:
                if mark == 'skip':
                    return loop.discard_dump(frame)
                words, update = loop.process_dump(frame)
                if update is not None:
                    self.channels[channel].update(**update)
                return words
            if loop.slewing:
                # The slewed subcarrier word would stay in force over the
                # advance and the discarded dumps.
                loop.lost = True
                loop.sub_lock = loop.carr_lock = False
                self.marks[channel] = None
                return loop.discard_dump(frame)
            arm = frame['count'] + RESUME_ARM
            self.send_advance(channel, arm, advance_message(loop.words, loop.code_len, advance))
            loop.resume()
            self.marks[channel] = arm
        elif (count - mark) & MASK32 < 1 << 31:
            self.marks[channel] = None
        return loop.discard_dump(frame)

    def result(self):
        output = dict(self.records)
        output['windows'] = self.windows
        output['markers'] = self.markers
        output['stream'] = self.stream
        return output


def blanker_path(ci, cq, writes, stops):
    # Sample counts of the file's samples. They jump over each clock stop,
    # and the held samples keep the count of the stop.
    counts = np.arange(len(ci) + 1, dtype=np.int64)
    file_position = 0
    count = 0
    for stop in stops:
        stop_file = stop['at'] - (count - file_position)
        held = stop['held_samples']
        counts[stop_file:stop_file + held] = stop['at']
        count = stop['at'] + stop['length_samples'] + held
        file_position = stop_file + held
        counts[file_position:] = count + np.arange(len(counts) - file_position)

    # The testbench writes its set-up while the sample domain already runs,
    # so a write at count 0 takes effect at the first window boundary.
    registers = {}
    changes = []
    for count, address, data in writes:
        if address in capture.BLANK_REGISTERS:
            registers[address] = data
            position = max(1, int(np.searchsorted(counts, count)))
            changes.append((position, capture.settings_from_registers(registers)))
    starts, settings = capture.plan_windows(len(ci), changes)
    flag = capture.blank_flags(ci, cq, starts, settings)
    return flag, capture.window_stats(ci, cq, flag, counts, starts)


def run_case(case, samples, program=None):
    from .gen import normalize, program_for
    case = normalize(case)
    if program is None:
        program = program_for(case)
    writes, stops = parse_program(program)
    stops = merge_stops(case, stops)

    samples = np.asarray(samples, dtype=np.uint8)
    if len(samples) != case['samples']:
        raise ValueError(f'{len(samples)} samples, the case has {case["samples"]}')
    ci = samples & 15
    cq = samples >> 4
    slips = lane_slips(writes)
    if any(slips):
        ci, cq = capture.apply_slip((ci, cq), slips)

    # A search sweep and its hand-off become channel register writes at the
    # round's end count, one sample after the detection.
    from . import search
    searcher = search.Search()
    for write in writes:
        if searcher.owns(write[1]):
            searcher.write(*write)
    found = None
    if searcher.settings is not None:
        if stops:
            raise ValueError('the search model takes no clock stops')
        found = searcher.run(ci, cq, 0)
        settings = searcher.settings
        detection = found['detection']
        if (detection is not None and settings['handoff_enable']
                and settings['handoff_channel'] < NUM_CHANNELS):
            handoff = search.handoff_writes(detection, settings, detection['end'] + 1)
            writes = sorted(writes + handoff, key=lambda write: write[0])
    flag, windows = blanker_path(ci, cq, writes, stops)

    engine = Engine(case['tic_period'])
    engine.windows = windows
    cursor = 0
    file_position = 0
    count = 0
    for stop in stops:
        stop_file = stop['at'] - (count - file_position)
        cursor = engine.run(ci[file_position:stop_file], cq[file_position:stop_file], count, writes, cursor,
                            flag[file_position:stop_file])
        held = stop['held_samples']
        count = stop['at'] + stop['length_samples'] + held
        engine.release(stop['at'] - 1, stop['length_samples'] + held, count)
        file_position = stop_file + held
    engine.run(ci[file_position:], cq[file_position:], count, writes, cursor, flag[file_position:])
    result = engine.result()
    if found is not None:
        result['search'] = search.report_registers(found, searcher.sequence)
    return result


# EXPECTED RECORDS FILE

def record_line(channel, words):
    label = '-' if channel is None else str(channel)
    return label + ' ' + ' '.join(f'{word & MASK32:08x}' for word in words)


def write_expected(result, path):
    with open(path, 'w') as handle:
        for channel, words in result['stream']:
            handle.write(record_line(channel, words) + '\n')


def expected_records(case_path, out_path, samples_path=None, program_path=None):
    from .gen import load_case
    case = load_case(case_path)
    if samples_path is None:
        raise ValueError('a samples file is needed')
    if program_path is None:
        beside = os.path.join(os.path.dirname(os.path.abspath(samples_path)), 'program.txt')
        program_path = beside if os.path.exists(beside) else None
    program = None
    if program_path is not None:
        with open(program_path) as handle:
            program = handle.read().splitlines()
    samples = np.fromfile(samples_path, dtype=np.uint8)
    result = run_case(case, samples, program)
    write_expected(result, out_path)
    if 'search' in result:
        with open(out_path + '.search', 'w') as handle:
            for name, value in result['search'].items():
                handle.write(f'{name} {value:x}\n')
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model.engine')
    parser.add_argument('case')
    parser.add_argument('--samples', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--program')
    args = parser.parse_args(argv)
    expected_records(args.case, args.out, args.samples, args.program)


if __name__ == '__main__':
    main()
