import numpy as np
import pytest

import spec_reference as ref
from spec_reference import MASK32, signed
from model import clockloss
from model.loop import LoopChannel

RATIO = round(120 / 125 * (1 << clockloss.RATIO_BITS))


def random_state(rng, length=None):
    length = length or int(rng.integers(1, 16385))
    return dict(chip=int(rng.integers(0, length)), cfrac=int(rng.integers(0, 1 << 32)),
                code_len=length, w_code=int(rng.integers(0, 1 << 32)),
                sub_phase=int(rng.integers(0, 1 << 32)), w_sub=int(rng.integers(-(1 << 31), 1 << 31)),
                sub_cycles=int(rng.integers(-(1 << 20), 1 << 20)),
                carr_phase=int(rng.integers(0, 1 << 32)), w_carr=int(rng.integers(-(1 << 31), 1 << 31)),
                carr_cycles=int(rng.integers(-(1 << 20), 1 << 20)))


def advanced(state, count):
    """Rate times count on every oscillator, wrapped as the NCOs wrap."""
    chip, cfrac, carries = ref.closed_form_code(state['chip'], state['cfrac'], state['w_code'], count,
                                                state['code_len'])
    sub_phase, sub_wraps = ref.closed_form_carrier(state['sub_phase'], state['w_sub'], count)
    carr_phase, carr_wraps = ref.closed_form_carrier(state['carr_phase'], state['w_carr'], count)
    out = dict(state, chip=chip, cfrac=cfrac, sub_phase=sub_phase,
               sub_cycles=state['sub_cycles'] + sub_wraps, carr_phase=carr_phase,
               carr_cycles=state['carr_cycles'] + carr_wraps)
    epochs = (state['chip'] + carries) // state['code_len']
    return out, epochs


def comparable(state):
    out = {key: int(value) for key, value in state.items()}
    for key in ('sub_cycles', 'carr_cycles'):
        out[key] = signed(out[key], 32)
    for key in ('w_sub', 'w_carr'):
        out[key] = signed(out[key], 32)
    return out


# PHASE ADVANCE

@pytest.mark.parametrize('seed', range(6))
def test_advance_is_rate_times_count(seed):
    rng = np.random.default_rng(seed)
    for _ in range(200):
        state = random_state(rng)
        count = int(rng.integers(0, 1_300_000))
        new_state, epochs = clockloss.advance_channel(dict(state), count)
        expected, expected_epochs = advanced(state, count)
        assert comparable(new_state) == comparable(expected)
        assert int(epochs) == expected_epochs


def test_advance_matches_sample_stepping():
    rng = np.random.default_rng(99)
    for length in (40, 200, 16384):
        state = random_state(rng, length)
        state['w_code'] = int(rng.integers(1 << 31, 1 << 32))
        count = 3001
        theta, carr_cycles = state['carr_phase'], state['carr_cycles']
        psi, sub_cycles = state['sub_phase'], state['sub_cycles']
        chip, cfrac, epochs = state['chip'], state['cfrac'], 0
        for _ in range(count):
            theta, carr_cycles = ref.step_phase(theta, state['w_carr'], carr_cycles)
            psi, sub_cycles = ref.step_phase(psi, state['w_sub'], sub_cycles)
            cfrac += state['w_code']
            if cfrac >> 32:
                cfrac &= MASK32
                chip += 1
                if chip == length:
                    chip, epochs = 0, epochs + 1
        new_state, got_epochs = clockloss.advance_channel(dict(state), count)
        got = comparable(new_state)
        assert (got['carr_phase'], got['carr_cycles']) == (theta, carr_cycles)
        assert (got['sub_phase'], got['sub_cycles']) == (psi, sub_cycles)
        assert (got['chip'], got['cfrac']) == (chip, cfrac)
        assert int(got_epochs) == epochs


def test_advance_counts_cycles_down_for_negative_words():
    state = dict(chip=0, cfrac=0, code_len=100, w_code=0, sub_phase=10, w_sub=-20, sub_cycles=0,
                 carr_phase=0x8000_0000, w_carr=-0x4000_0000, carr_cycles=5)
    new_state = comparable(clockloss.advance_channel(dict(state), 10)[0])
    assert (new_state['sub_phase'], new_state['sub_cycles']) == ((10 - 200) & MASK32, -1)
    assert (new_state['carr_phase'], new_state['carr_cycles']) == (0, 3)
    assert (new_state['chip'], new_state['cfrac']) == (0, 0)


# OUTAGE TIME

@pytest.mark.parametrize('gap', [1, 125, 1250, 12_500, 125_000, 1_250_000, 10_000_019])
def test_sample_advance_is_gap_times_ratio(gap):
    # The rounding, and whether the frozen counter already stands one past
    # the last good sample, are left open, so one sample either way is allowed
    # on top of the rounding.
    exact = gap * RATIO / (1 << clockloss.RATIO_BITS)
    assert exact - 2 <= int(clockloss.sample_advance(gap, 0, RATIO)) <= exact + 1


@pytest.mark.parametrize('held', [1, 17, 500, 120_000])
def test_sample_advance_ignores_samples_during_hold(held):
    # the outage runs to the release, so samples seen during the hold are
    # already inside it and never add to the advance
    assert int(clockloss.sample_advance(125_000, held, RATIO)) == \
        int(clockloss.sample_advance(125_000, 0, RATIO))


def test_quarter_subcarrier_period():
    quarter_samples = clockloss.SUB_QUARTER / (1 << clockloss.RATIO_BITS)
    assert abs(quarter_samples - 120e6 / (4 * 15.345e6)) < 1e-6
    assert abs(quarter_samples / 120e6 - 16.3e-9) < 0.05e-9


@pytest.mark.parametrize('gap, tolerance', [(1250, 0), (1_250_000, 0), (1_250_000, 10),
                                            (1_250_000, 100), (12_500_000, 1000)])
def test_keep_lock_only_below_quarter_period(gap, tolerance):
    bound = int(clockloss.gap_bound(gap, RATIO, tolerance))
    assert bool(clockloss.keep_lock(gap, RATIO, tolerance)) == (bound < clockloss.SUB_QUARTER)


def test_bound_grows_with_ratio_error():
    # one tick at each end and the rounding already exceed a quarter period
    assert clockloss.gap_bound(0, RATIO, 0) / (1 << clockloss.RATIO_BITS) > 2.4
    assert not clockloss.keep_lock(0, RATIO, 0)
    assert not clockloss.keep_lock(12_500_000, RATIO, 1000)
    assert clockloss.gap_bound(1_250_000, RATIO, 100) > clockloss.gap_bound(1_250_000, RATIO, 0)


# RESUME

def locked_loop():
    regs = {'CODE_CFG': 200, 'CODE_BASE': 0xE000_0000, 'T_LOSS': 1000, 'T_SUB': 500, 'T_CARR': 1000}
    loop = LoopChannel(4, regs)
    loop.start()
    for index in range(1, 14):
        acc = [0, 0, 90, 0, 0, 0, 90, 0] + [0] * 8
        loop.process_dump({'type': 'dump', 'channel': 4, 'index': index, 'count': 1000 * index,
                           'acc': acc, 'overrun': False})
    assert int(loop.state['STATE']) & 0xF == 0b1111
    return loop


@pytest.mark.parametrize('gap, tolerance, keep', [(12_500, 0, False), (12_500_000, 1000, False)])
def test_resume_advances_everything_and_sets_lock(gap, tolerance, keep):
    rng = np.random.default_rng(gap)
    states = {4: random_state(rng, 10230), 9: random_state(rng, 4092)}
    loops = {4: locked_loop(), 9: locked_loop()}
    counter = 123_456_789
    count = int(clockloss.sample_advance(gap, 33, RATIO))
    new_counter, new_states, info = clockloss.resume(counter, {k: dict(v) for k, v in states.items()},
                                                     loops, gap, 33, RATIO, tolerance)
    assert int(new_counter) == counter + count
    assert bool(info['keep']) == keep
    for channel, state in states.items():
        expected, epochs = advanced(state, count)
        assert comparable(new_states[channel]) == comparable(expected)
        assert int(info['epochs'][channel]) == epochs
        lock = int(loops[channel].state['STATE'])
        assert not lock & 0b1000, 'carrier lock cleared'
        assert not lock & 0b0100, "subcarrier lock cleared at every resume"
        assert lock & 0b0010, 'code lock kept'


def test_resume_advance_does_not_add_held_samples():
    # The outage runs to the release, so the held count is already inside the
    # gap. Any held count gives the advance of the gap alone.
    gap = 125_000
    exact = gap * RATIO / (1 << clockloss.RATIO_BITS)
    counter = 5_000_000
    advances = set()
    for held in (0, 1, 5000, 120_000):
        rng = np.random.default_rng(7)
        state = random_state(rng, 10230)
        new_counter, new_states, info = clockloss.resume(counter, {4: dict(state)}, {4: locked_loop()},
                                                         gap, held, RATIO, 0)
        advance = int(new_counter) - counter
        advances.add(advance)
        expected, epochs = advanced(state, advance)
        assert comparable(new_states[4]) == comparable(expected)
        assert int(info['epochs'][4]) == epochs
    assert len(advances) == 1
    assert exact - 2 <= advances.pop() <= exact + 1
