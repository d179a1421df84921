import numpy as np

from spec_reference import MASK32
from model.channel import Channel
from model.clockloss import advance_message
from model.engine import RESUME_ARM, Engine, parse_program, run_case
from model.loop import CarriedState

TIC_PERIOD = 1000
TOTAL = 200_000
STOP = {'at': 100_000, 'length_samples': 3_000, 'held_samples': 500}
FROZEN = STOP['at'] - 1
ADVANCE = STOP['length_samples'] + STOP['held_samples']
RELEASE = FROZEN + 1 + ADVANCE

# channel 0 runs across the stop, channel 1's start is skipped, channel 2's
# start is armed at R + 3, the first count that is not skipped, and channel 3
# starts 300 samples before the stop and sends its first frame after it
CHANNELS = {
    0: dict(length=200, w_code=0xE000_0000, w_carr=0x0345_6789, w_sub=-0x1234_5678, chip=3,
            cfrac=0x1000_0000, sub_phase=0x4000_0000, carr_phase=0x8000_0000, arm=70_538),
    1: dict(length=150, w_code=0xD555_5555, w_carr=-0x0111_1111, w_sub=0x2222_2222, chip=140,
            cfrac=0x7000_0000, sub_phase=0, carr_phase=0x1234_5678, arm=101_000),
    2: dict(length=180, w_code=0xC000_0000, w_carr=0x0222_2222, w_sub=0x1111_1111, chip=7,
            cfrac=0, sub_phase=0x1000_0000, carr_phase=0, arm=RELEASE + 3),
    3: dict(length=400, w_code=0xE000_0000, w_carr=-0x0234_5678, w_sub=0x0BCD_EF01, chip=320,
            cfrac=0x2000_0000, sub_phase=0x7000_0000, carr_phase=0x0100_0000, arm=FROZEN - 300),
}


def channel_address(channel, offset):
    return 0x1000 + 64 * channel + offset


def header_flags(record):
    return record[0] & 0xFF


def record_count(record):
    return record[1] | ((record[2] & 0xFFFF) << 32)


def build_program(codes, channels=CHANNELS):
    lines = []
    for channel, setup in channels.items():
        for w in range((setup['length'] + 7) // 8):
            word = 0
            for j in range(8):
                chip = 8 * w + j
                if chip < setup['length']:
                    for m in range(4):
                        word |= int(codes[channel][m, chip]) << (4 * j + m)
            lines.append(f'W 0 {0x10000 + 2048 * channel + w:x} {word:x}')
        registers = {
            0x03: setup['length'], 0x04: setup['w_carr'] & MASK32, 0x05: setup['w_code'],
            0x06: setup['w_sub'] & MASK32, 0x07: setup['chip'], 0x08: setup['cfrac'],
            0x09: setup['sub_phase'], 0x0A: setup['carr_phase'], 0x12: 0, 0x13: 0, 0x14: 0,
            0x01: setup['arm'], 0x02: 0,
        }
        for offset, value in registers.items():
            lines.append(f'W 10 {channel_address(channel, offset):x} {value:x}')
        lines.append(f'W 20 {channel_address(channel, 0):x} 1')
    return lines


def continuous_phase(setup, count):
    # phases of a channel that never stopped, with its start words in force
    steps = count - setup['arm']
    code = setup['cfrac'] + steps * setup['w_code']
    sub = setup['sub_phase'] + steps * setup['w_sub']
    carr = setup['carr_phase'] + steps * setup['w_carr']
    return {'chip': (setup['chip'] + (code >> 32)) % setup['length'], 'cfrac': code & MASK32,
            'sub_phase': sub & MASK32, 'sub_cycles': (sub >> 32) & MASK32,
            'carr_phase': carr & MASK32, 'carr_cycles': (carr >> 32) & MASK32}


def tic_phase(record):
    return {'chip': (record[2] >> 16) & 0x3FFF, 'cfrac': record[3], 'sub_phase': record[4],
            'sub_cycles': record[5], 'carr_phase': record[6], 'carr_cycles': record[7]}


def resume_run():
    rng = np.random.default_rng(31)
    codes = {channel: rng.integers(0, 2, size=(4, setup['length']), dtype=np.uint8)
             for channel, setup in CHANNELS.items()}
    samples = rng.integers(0, 256, TOTAL, dtype=np.uint8)
    case = {'name': 'resume_unit', 'seed': 1, 'samples': TOTAL, 'tic_period': TIC_PERIOD,
            'noise_sigma': 3.0, 'satellites': [], 'pulses': [], 'clock_stops': [dict(STOP)],
            'channels': []}
    return run_case(case, samples, build_program(codes))


RESULT = resume_run()


def records(channel):
    return [[int(word) & MASK32 for word in record] for record in RESULT[channel]]


def test_advance_restores_the_phase_of_a_channel_that_never_stopped():
    setup = CHANNELS[0]
    rng = np.random.default_rng(5)
    codes = rng.integers(0, 2, size=(4, setup['length']), dtype=np.uint8)
    start = dict(arm=1000, chip=setup['chip'], cfrac=setup['cfrac'], sub_phase=setup['sub_phase'],
                 carr_phase=setup['carr_phase'], w_carr=setup['w_carr'] & MASK32, w_code=setup['w_code'],
                 w_sub=setup['w_sub'] & MASK32, code_len=setup['length'], epochs=1)
    zeros = np.zeros(60_000, dtype=np.uint8)
    frozen, advance = 20_000, 654_321

    held = Channel(codes)
    held.run(zeros[:1], zeros[:1], 0, TIC_PERIOD)
    held.start(**start)
    held.run(zeros[:frozen], zeros[:frozen], 1, TIC_PERIOD)
    held.release(frozen, advance)
    release = frozen + 1 + advance
    arm = release + 777
    end = arm + 30_000
    words = (start['w_carr'], start['w_code'], start['w_sub'])
    message = advance_message(words, setup['length'], advance)
    held.advance(arm=arm, **message)
    held.run(zeros[:end - release], zeros[:end - release], release, TIC_PERIOD)

    # the channel keeps the phases, the engine's carried state the cycle counts
    carried = CarriedState(**start)
    carried.release(frozen, advance)
    carried.advance(arm=arm, **message)
    state = carried.tic(end)
    assert (held.chip, held.cfrac, held.psi, held.theta) == \
        (state['chip'], state['cfrac'], state['sub_phase'], state['carr_phase'])
    state['sub_cycles'] &= MASK32
    state['carr_cycles'] &= MASK32
    assert state == continuous_phase(dict(setup, arm=start['arm']), end)


def check_resumed(channel):
    setup = CHANNELS[channel]
    dumps = [r for r in records(channel) if r[0] >> 28 == 1]
    tics = [r for r in records(channel) if r[0] >> 28 == 2]

    interrupted = next(r for r in dumps if record_count(r) > FROZEN + 1)
    arm = record_count(interrupted) + RESUME_ARM
    flagged = [r for r in dumps if header_flags(r) & 0x40]
    assert flagged[0] is interrupted
    last = next(r for r in dumps if record_count(r) >= arm)
    assert flagged[-1] is last
    assert flagged == [r for r in dumps if record_count(interrupted) <= record_count(r) <= record_count(last)]

    # TIC phases before the loss and after the advance are those of a channel
    # that never stopped, and between R and A they lag by ADVANCE samples.
    for record in tics:
        count = record_count(record)
        assert not FROZEN < count < RELEASE
        if count <= FROZEN or count >= arm:
            assert tic_phase(record) == continuous_phase(setup, count)
        else:
            assert tic_phase(record) == continuous_phase(setup, count - ADVANCE)
    return dumps, tics


def test_running_channel_is_flagged_until_the_advance_and_then_in_phase():
    check_resumed(0)


def test_start_fired_before_the_stop_without_a_frame_resumes_as_a_running_channel():
    dumps, tics = check_resumed(3)
    first = min(record_count(r) for r in records(3))
    assert first > RELEASE
    assert [r for r in tics if record_count(r) < record_count(dumps[0]) + RESUME_ARM]


def test_skipped_start_is_cancelled_and_a_start_after_the_gap_fires():
    assert records(1) == []
    counts = [record_count(r) for r in records(2)]
    assert counts and min(counts) >= CHANNELS[2]['arm']
    first_tic = next(r for r in records(2) if r[0] >> 28 == 2)
    assert tic_phase(first_tic) == continuous_phase(CHANNELS[2], record_count(first_tic))


def test_first_tic_after_the_release_is_the_next_multiple():
    markers = [record_count(words) for words in RESULT['markers']]
    assert not [count for count in markers if FROZEN < count < RELEASE]
    assert -(-RELEASE // TIC_PERIOD) * TIC_PERIOD in markers


def test_skipped_range_runs_from_v_plus_1_to_r_plus_2_on_the_low_32_bits():
    engine = Engine(TIC_PERIOD)
    high = 0x1234 << 32
    for frozen, advance in ((high + 70_000, 1), (high + 70_000, 3_500), (high + 2**32 - 1, 3_500),
                            (high + 2**32 - 3_504, 3_500), (high + 2**32 - 100, 3_500)):
        engine.report = (frozen & MASK32, advance)
        release = frozen + 1 + advance
        assert not engine.skipped(frozen)
        assert engine.skipped(frozen + 1)
        assert engine.skipped(release + 2)
        assert not engine.skipped(release + 3)


def test_cancelling_stop_is_not_passed_behind_a_full_dump_buffer():
    # The release frame can wait behind a full dump buffer, 109 frames of
    # 838 clk_sys62 cycles, so its stop reaches the channel that much after R.
    late = RELEASE + 109 * 838 * 120_000_000 // 62_500_000
    rng = np.random.default_rng(31)
    codes = {1: rng.integers(0, 2, size=(4, CHANNELS[1]['length']), dtype=np.uint8)}
    writes, _ = parse_program(build_program(codes, {1: CHANNELS[1]}))
    engine = Engine(TIC_PERIOD)
    zeros = np.zeros(late - RELEASE, dtype=np.uint8)
    engine.run(zeros[:STOP['at']], zeros[:STOP['at']], 0, writes)
    engine.release(FROZEN, ADVANCE, RELEASE)
    hardware = engine.channels[1]
    assert hardware.armed['kind'] == 'start'

    (_, channel, arm), = engine.deferred
    assert channel == 1
    hardware.run(zeros, zeros, RELEASE, TIC_PERIOD)
    hardware.stop(arm)
    assert not hardware.overrun
    assert hardware.armed == {'kind': 'stop', 'arm': arm}

    # the stop replaces the skipped start, which never fires
    rest = np.zeros(arm + 1000 - late, dtype=np.uint8)
    hardware.run(rest, rest, late, TIC_PERIOD)
    assert hardware.armed is None and not hardware.running
