import pytest

from model.loop import CHECK_PATIENCE, HALF_CYCLE, LoopChannel, sub_check_register, wrap

MASK32 = (1 << 32) - 1
MASK27 = (1 << 27) - 1
CODE_BASE = 366_134_000          # 10.23 Mchip/s at 120 MS/s
SUB_BASE = CODE_BASE + CODE_BASE // 2
SAMPLES = 120_000
CHECK = sub_check_register(SAMPLES)


def regs_for(start_sub, chip=100, cfrac=0, check=CHECK, **values):
    regs = {'CODE_CFG': 10230, 'CARR_BASE': 0, 'CODE_BASE': CODE_BASE, 'SUB_BASE': SUB_BASE,
            'START_CHIP': chip, 'START_CFRAC': cfrac, 'START_SUB': start_sub & MASK32,
            'T_LOSS': 1000, 'T_SUB': 500, 'T_CARR': 1000, 'SUB_CHECK': check}
    regs.update(values)
    return regs


def consistent_sub(chip, cfrac):
    # subcarrier phase 1.5 times the prompt phase, four code words behind the early replica
    prompt = (chip << 32) + cfrac - 4 * CODE_BASE
    return (3 * prompt // 2) & MASK32


def strong(index):
    return {'type': 'dump', 'channel': 0, 'index': index & 0xFF, 'count': SAMPLES * index,
            'acc': [0, 0, 90, 0, 0, 0, 90, 0] + [0] * 8, 'overrun': False}


def run(regs, dumps):
    channel = LoopChannel(0, regs)
    channel.start()
    out = []
    for index in range(1, dumps + 1):
        record, update = channel.process_dump(strong(index))
        out.append((record[0] & 0xFF, update, channel.delay))
    return channel, out


# REGISTER

def test_register_for_one_millisecond_dumps():
    assert CHECK & 0xFFFF == 1875
    assert (CHECK >> 16) == 4474
    # the slew moves the subcarrier half a period over one dump
    assert abs(4 * (CHECK >> 16) * SAMPLES / 2 ** 32 - 0.5) < 1e-4


# START

@pytest.mark.parametrize('chip, cfrac', [(100, 0), (101, 0x8000_0000), (10229, 0xFFFF_FFFF), (0, 12345)])
def test_start_at_the_true_point_agrees(chip, cfrac):
    channel = LoopChannel(0, regs_for(consistent_sub(chip, cfrac), chip, cfrac))
    channel.start()
    assert min(channel.delay, (1 << 27) - channel.delay) <= 1
    assert channel.delays_agree


@pytest.mark.parametrize('chip', [100, 101])
def test_start_half_a_period_off_disagrees(chip):
    channel = LoopChannel(0, regs_for(consistent_sub(chip, 0) + HALF_CYCLE, chip))
    channel.start()
    assert abs(channel.delay - (1 << 26)) <= 1
    assert not channel.delays_agree


def test_start_formula_by_hand():
    channel = LoopChannel(0, regs_for(0x4000_0001, chip=3, cfrac=0x0000_0100))
    channel.start()
    twice = 2 * 0x4000_0001 - 3 * ((3 << 32) + 0x100) + 12 * CODE_BASE
    assert channel.delay == (twice >> 6) & MASK27


def test_quarter_period_is_the_boundary():
    below = LoopChannel(0, regs_for(consistent_sub(100, 0) + (1 << 30) - (1 << 8)))
    above = LoopChannel(0, regs_for(consistent_sub(100, 0) + (1 << 30) + (1 << 8)))
    below.start()
    above.start()
    assert below.delays_agree and not above.delays_agree


# DRIFT

def test_delay_takes_the_word_difference_times_n():
    # With zero gains the words stay at the base words.
    regs = regs_for(consistent_sub(100, 0), SUB_BASE=SUB_BASE + 7)
    channel, out = run(regs, 5)
    start = LoopChannel(0, regs)
    start.start()
    rate = wrap(2 * (SUB_BASE + 7) - 3 * CODE_BASE, 18)
    assert rate == 14 + 2 * SUB_BASE - 3 * CODE_BASE
    assert [delay for _, _, delay in out] == [(start.delay + k * rate * 1875) & MASK27
                                               for k in range(1, 6)]


def test_word_difference_wraps_at_18_bits():
    regs = regs_for(consistent_sub(100, 0), SUB_BASE=SUB_BASE + (1 << 17))
    channel, out = run(regs, 1)
    start = LoopChannel(0, regs)
    start.start()
    rate = wrap(2 * (SUB_BASE + (1 << 17)) - 3 * CODE_BASE, 18)
    assert rate == 2 * SUB_BASE - 3 * CODE_BASE
    assert out[0][2] == (start.delay + rate * 1875) & MASK27


# LOCK AND SLEW

def test_carrier_lock_waits_for_agreement_then_slews():
    channel, out = run(regs_for(consistent_sub(100, 0) + HALF_CYCLE), CHECK_PATIENCE + 40)
    flags = [flags for flags, _, _ in out]
    updates = [update for _, update, _ in out]
    first_sub = next(k for k, bits in enumerate(flags) if bits & 0x2)

    # subcarrier lock without carrier lock while the delays disagree
    assert all(not bits & 0x4 for bits in flags[:first_sub + CHECK_PATIENCE])
    slews = [k for k, update in enumerate(updates) if update['dtheta'] == HALF_CYCLE]
    assert slews == [first_sub + CHECK_PATIENCE - 1]
    slew = updates[slews[0]]
    assert slew['w_sub'] == (SUB_BASE + 4 * (CHECK >> 16)) & MASK32
    assert updates[slews[0] + 1]['w_sub'] == SUB_BASE

    # the slew lands half a period on, so the next dump agrees and locks
    assert abs(out[slews[0]][2] - 0) < 1 << 14 or abs(out[slews[0]][2] - (1 << 27)) < 1 << 14
    assert flags[slews[0] + 1] & 0x4
    assert channel.disagreements == 0


def test_no_slew_at_the_true_point():
    channel, out = run(regs_for(consistent_sub(100, 0)), CHECK_PATIENCE + 40)
    assert all(update['dtheta'] == 0 for _, update, _ in out)
    assert out[-1][0] & 0x4


def test_disagreement_count_holds_without_subcarrier_lock():
    regs = regs_for(consistent_sub(100, 0) + HALF_CYCLE)
    channel = LoopChannel(0, regs)
    channel.start()
    for index in range(1, 200):
        channel.process_dump(strong(index))
    held = channel.disagreements
    assert held > 150

    # a raised subcarrier threshold drops subcarrier lock for a few dumps
    channel.regs['T_SUB'] = 1 << 30
    for index in range(200, 205):
        assert channel.process_dump(strong(index))[1]['dtheta'] == 0
    assert channel.disagreements == held
    channel.regs['T_SUB'] = 500
    updates = [channel.process_dump(strong(index))[1] for index in range(205, 205 + CHECK_PATIENCE)]
    assert [k for k, update in enumerate(updates) if update['dtheta']] == [CHECK_PATIENCE - 1 - held]


def test_disagreement_count_clears_on_agreement():
    channel = LoopChannel(0, regs_for(consistent_sub(100, 0) + HALF_CYCLE))
    channel.start()
    for index in range(1, 100):
        channel.process_dump(strong(index))
    assert channel.disagreements > 50
    channel.delay = 0
    channel.process_dump(strong(100))
    assert channel.disagreements == 0


def test_check_off_leaves_lock_and_words_alone():
    on_regs = regs_for(consistent_sub(100, 0) + HALF_CYCLE, check=0)
    _, off = run(on_regs, CHECK_PATIENCE + 10)
    assert all(update['dtheta'] == 0 and update['w_sub'] == SUB_BASE for _, update, _ in off)
    assert off[-1][0] & 0x4


def test_check_is_read_at_every_dump():
    channel = LoopChannel(0, regs_for(consistent_sub(100, 0) + HALF_CYCLE, check=0))
    channel.start()
    for index in range(1, 20):
        channel.process_dump(strong(index))
    assert channel.carr_lock
    channel.regs['SUB_CHECK'] = CHECK
    channel.process_dump(strong(20))
    assert not channel.carr_lock
