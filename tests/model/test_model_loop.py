import numpy as np
import pytest

import spec_reference as ref
from spec_reference import MASK32, HALF_CYCLE, signed
from model.loop import LoopChannel

REGISTER_NAMES = (['CODE_CFG', 'CARR_BASE', 'CODE_BASE', 'SUB_BASE', 'START_CHIP', 'START_CFRAC',
                   'START_SUB', 'START_CARR', 'GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL',
                   'GAIN_SLL', 'AID_CODE', 'AID_SUB', 'T_LOSS', 'T_SUB', 'T_CARR', 'SEC_CFG',
                   'ARM_LO', 'ARM_HI']
                  + [f'SEC_A{i}' for i in range(4)] + [f'SEC_B{i}' for i in range(4)])

CARR_BASE = 0x0123_4567
CODE_BASE = 0xE000_0000
SUB_BASE = 0x1000_0000


# HELPERS

def make_regs(length=200, epochs=1, shift=0, sec_a=(), sec_b=(), **values):
    regs = {name: 0 for name in REGISTER_NAMES}
    regs.update(CODE_CFG=length | ((epochs - 1) << 16) | (shift << 24), CARR_BASE=CARR_BASE,
                CODE_BASE=CODE_BASE, SUB_BASE=SUB_BASE)
    regs['SEC_CFG'] = len(sec_a) | (len(sec_b) << 8)
    for prefix, chips in (('SEC_A', sec_a), ('SEC_B', sec_b)):
        for j, bit in enumerate(chips):
            regs[f'{prefix}{j // 32}'] |= int(bit) << (j % 32)
    for name, value in values.items():
        if name.startswith('GAIN_'):
            value &= 0xFFFF
        regs[name] = value & MASK32
    return regs


def make_frame(index, pa=(0, 0), pb=(0, 0), da=(0, 0), db=(0, 0), ea=(0, 0), la=(0, 0),
               eb=(0, 0), lb=(0, 0), count=None, overrun=False):
    acc = [*da, *pa, *db, *pb, *ea, *la, *eb, *lb]
    if count is None:
        count = 1000 + 240 * index
    return {'type': 'dump', 'channel': 0, 'index': index & 0xFF, 'count': count,
            'acc': [int(v) for v in acc], 'overrun': overrun}


def words(values):
    return [int(v) & MASK32 for v in values]


def normalize_update(update):
    if update is None:
        return None
    return {key: int(update[key]) & (0xFF if key == 'target' else MASK32)
            for key in ('target', 'w_carr', 'w_code', 'w_sub', 'dtheta')}


def state_of(loop):
    return {key: int(value) & MASK32 for key, value in loop.state.items()}


class Pair:
    """Model and reference loop engines fed the same frames."""

    def __init__(self, regs, channel=0):
        self.model = LoopChannel(channel, regs)
        self.reference = ref.ReferenceLoop(channel, regs)
        model_msg = {k: int(v) & MASK32 for k, v in self.model.start().items()}
        reference_msg = {k: int(v) & MASK32 for k, v in self.reference.start().items()}
        assert model_msg == reference_msg
        # the secondary index of a pilot without a secondary code is not defined
        epochs = ((regs['CODE_CFG'] >> 16) & 0xF) + 1
        self.index_mask = MASK32
        if regs['SEC_CFG'] & 0x7F <= 1 or epochs > 1:
            self.index_mask &= ~(0xFF << 16)
        if (regs['SEC_CFG'] >> 8) & 0x7F <= 1 or epochs > 1:
            self.index_mask &= ~(0xFF << 24)

    def feed(self, frame):
        model_record, model_update = self.model.process_dump(dict(frame))
        reference_record, reference_update = self.reference.process_dump(dict(frame))
        model_record, reference_record = words(model_record), list(reference_record)
        model_record[2] &= self.index_mask
        reference_record[2] &= self.index_mask
        return (model_record, normalize_update(model_update),
                reference_record, normalize_update(reference_update))


def model_only(regs, frames):
    loop = LoopChannel(0, regs)
    loop.start()
    out = []
    for frame in frames:
        record, update = loop.process_dump(dict(frame))
        out.append((words(record), normalize_update(update)))
    return loop, out


# START

def test_start_message_from_registers():
    regs = make_regs(length=10230, epochs=4, shift=5, ARM_LO=0x89AB_CDEF, ARM_HI=0x1_0042,
                     START_CHIP=0x1_2345, START_CFRAC=0xDEAD_BEEF, START_SUB=0x1234_5678,
                     START_CARR=0x8765_4321, CARR_BASE=-123456)
    loop = LoopChannel(3, regs)
    msg = loop.start()
    assert {k: int(v) & MASK32 for k, v in msg.items() if k != 'arm'} == dict(
        chip=0x2345, cfrac=0xDEAD_BEEF, sub_phase=0x1234_5678, carr_phase=0x8765_4321,
        w_carr=(-123456) & MASK32, w_code=CODE_BASE, w_sub=SUB_BASE, code_len=10230, epochs=4)
    assert int(msg['arm']) == 0x0042_89AB_CDEF


# SCALING AND DLL

@pytest.mark.parametrize('taps, expected_e', [
    (dict(), 0),
    (dict(ea=(100, 0)), 32767),
    (dict(la=(0, -100)), -32767),
    (dict(ea=(1, 1), eb=(1, 0), la=(1, 0)), 16384),
    (dict(ea=(1, 0), la=(1, 1)), -10922),
    (dict(ea=(300, -400), lb=(120, 50)), 28618),
    (dict(lb=(300, -400), ea=(120, 50)), -28618),
])
@pytest.mark.parametrize('gain', [32767, -32768, 12345])
def test_dll_division_rule(taps, expected_e, gain):
    # Not synchronized and no carrier gains: W_k = CODE_BASE + rnd(G*e_code, 16)
    # and W_s = SUB_BASE + corr + (corr >> 1).
    regs = make_regs(sec_a=[0, 1, 1, 0, 1], sec_b=[1, 0, 0, 1, 1], GAIN_DLL=gain)
    _, out = model_only(regs, [make_frame(1, pa=(1000, 0), **taps)])
    corr = ref.rnd(gain * expected_e, 16)
    update = out[0][1]
    assert update['w_code'] == (CODE_BASE + corr) & MASK32
    assert update['w_sub'] == (SUB_BASE + corr + (corr >> 1)) & MASK32
    assert update['w_carr'] == CARR_BASE


def test_dll_rounds_magnitude_toward_zero():
    # pE = 1, pL = 2: |d| * 2^15 / 3 = 10922.67, so e_code = -10922, not -10923.
    # With G = -32768 the two give 5461 and 5461.5 before rounding.
    regs = make_regs(sec_a=[0, 1, 1], sec_b=[0, 1, 1], GAIN_DLL=-32768)
    _, out = model_only(regs, [make_frame(1, pa=(1000, 0), ea=(1, 0), la=(1, 1))])
    assert (ref.rnd(-32768 * -10922, 16), ref.rnd(-32768 * -10923, 16)) == (5461, 5462)
    assert out[0][1]['w_code'] == CODE_BASE + 5461


@pytest.mark.parametrize('shift, taps, expected_e', [
    (4, dict(ea=(-17, 0), la=(0, 31)), 19660),           # -17 >> 4 = -2, 31 >> 4 = 1
    (0, dict(ea=(40000, 0), la=(35000, 0)), 0),          # both saturate to 32767
    (0, dict(ea=(-40000, 0), la=(35000, 0)), 1),         # -32768 against 32767
    (0, dict(ea=(35000, 0), la=(-40000, 0)), -1),        # rnd(32768, 16) = 1 shows it
    (3, dict(ea=(8 * 40000, 0), la=(8 * 100, 0)), 32767),
    (15, dict(ea=(-(1 << 27), 0), la=((1 << 27) - 1, 0)), 0),  # -4096 against 4095
])
def test_scaling_shift_and_saturation(shift, taps, expected_e):
    if shift == 15:
        expected_e = ((4096 ** 2 - 4095 ** 2) << 15) // (4096 ** 2 + 4095 ** 2)
    regs = make_regs(shift=shift, sec_a=[0, 1, 1], sec_b=[0, 1, 1], GAIN_DLL=-32768)
    _, out = model_only(regs, [make_frame(1, pa=(1000 << shift, 0), **taps)])
    corr = ref.rnd(-32768 * expected_e, 16)
    assert out[0][1]['w_code'] == (CODE_BASE + corr) & MASK32


def test_scaled_prompts_feed_code_indicator():
    regs = make_regs(shift=6, T_LOSS=100, sec_a=[0, 1, 1], sec_b=[0, 1, 1])
    loop, _ = model_only(regs, [make_frame(1, pa=(-5000 * 64 - 7, 70000 * 64), pb=(100, -65))])
    pa = (-5001, 32767)
    pb = (1, -2)
    code_li = (100 << 5) + ((pa[0] ** 2 + pa[1] ** 2 + pb[0] ** 2 + pb[1] ** 2 - (100 << 5)) >> 4)
    assert int(loop.state['CODE_LI']) & MASK32 == (code_li >> 4) & MASK32


# E/L taps for small e_code: pE - pL is 1 over 19,999, 2 over 23,198 and 4 over 19,996
SMALL_ERRORS = {
    1: dict(ea=(100, 0), la=(99, 14), lb=(1, 1)),
    2: dict(ea=(100, 40), la=(107, 10), lb=(7, 0)),
    6: dict(ea=(100, 0), la=(99, 13), lb=(5, 1)),
}


@pytest.mark.parametrize('sign, size, gain, corr', [
    (-1, 1, -32768, 1),       # +32768 is +0.5, rounds up
    (1, 1, -32768, 0),        # -32768 is -0.5, rounds up to 0
    (1, 2, 16384, 1),
    (1, 2, -16384, 0),
    (1, 2, 16383, 0),         # 32766
    (1, 2, -16385, -1),       # -32770
    (1, 6, 16384, 2),         # +1.5
    (1, 6, -16384, -1),       # -1.5
])
def test_dll_correction_rounds_half_up(sign, size, gain, corr):
    taps = SMALL_ERRORS[size]
    if sign < 0:
        taps = dict(la=taps['ea'], ea=taps['la'], eb=taps['lb'])
    p_early = sum(x * x + y * y for key in ('ea', 'eb') for x, y in [taps.get(key, (0, 0))])
    p_late = sum(x * x + y * y for key in ('la', 'lb') for x, y in [taps.get(key, (0, 0))])
    e_code = (abs(p_early - p_late) << 15) // (p_early + p_late)
    assert e_code == size
    assert (gain * sign * size + (1 << 15)) >> 16 == corr

    regs = make_regs(sec_a=[0, 1, 1], sec_b=[0, 1, 1], GAIN_DLL=gain)
    _, out = model_only(regs, [make_frame(1, pa=(1000, 0), **taps)])
    assert out[0][1]['w_code'] == (CODE_BASE + corr) & MASK32
    assert out[0][1]['w_sub'] == (SUB_BASE + corr + (corr >> 1)) & MASK32


# FILTERS

def test_filter_hand_worked_two_dumps():
    regs = make_regs(sec_a=[0, 1, 1, 0, 1, 0, 0, 1, 1, 1], sec_b=[1, 1, 0, 1, 0, 0, 0, 1, 0, 1],
                     GAIN_PLL_P=1200, GAIN_PLL_I=300, GAIN_FLL=500, GAIN_DLL=20000,
                     AID_CODE=1 << 17, AID_SUB=3 << 15)
    first = make_frame(1, pa=(-3000, 1000), ea=(500, 0), la=(400, 0), lb=(100, 0))
    second = make_frame(2, pa=(2000, 2500))
    loop, out = model_only(regs, [first, second])

    # dump 1: Costas flips Pa to (3000, -1000), e_phase = -3356, no FLL term
    assert ref.cordic_atan2(-1000 << 7, 3000 << 7) == -3356
    integrator = 300 * -3356
    dc = (integrator + 1200 * -3356) >> 16
    assert dc == -77
    e_code = (80000 << 15) // 420000
    assert e_code == 6241
    corr = (20000 * e_code + (1 << 15)) >> 16
    assert corr == 1905                       # 1904.6
    # aiding -77/128 = -0.60 and -77*3/512 = -0.45 round to -1 and 0
    assert ((dc << 17) + (1 << 23)) >> 24 == -1
    assert ((dc * 3 << 15) + (1 << 23)) >> 24 == 0
    assert out[0][1] == {'target': 3, 'w_carr': CARR_BASE - 77, 'w_code': CODE_BASE - 1 + 1905,
                         'w_sub': SUB_BASE + 0 + 1905 + 952, 'dtheta': 0}

    # dump 2: R moves from (-3000, 1000) to (2000, 2500), dot < 0 and not
    # synchronized, so both flip
    assert ref.cordic_atan2(9_500_000 >> 11, 3_500_000 >> 11) == 12706
    assert ref.cordic_atan2(2500 << 7, 2000 << 7) == 9346
    integrator += 300 * 9346 + 500 * 12706
    assert integrator == 8_150_000
    dc = (integrator + 1200 * 9346) >> 16
    assert dc == 295
    # aiding 295/128 = 2.30 and 295*3/512 = 1.73 both round to 2
    assert ((dc << 17) + (1 << 23)) >> 24 == 2
    assert ((dc * 3 << 15) + (1 << 23)) >> 24 == 2
    assert out[1][1] == {'target': 4, 'w_carr': CARR_BASE + 295, 'w_code': CODE_BASE + 2,
                         'w_sub': SUB_BASE + 2, 'dtheta': 0}
    assert int(loop.state['CARR_WORD']) & MASK32 == CARR_BASE + 295
    assert int(loop.state['CODE_WORD']) & MASK32 == CODE_BASE + 2
    assert int(loop.state['SUB_WORD']) & MASK32 == SUB_BASE + 2


def test_sll_and_aiding_when_synchronized():
    # Trivial secondary codes, so the channel is synchronized from dump 1.
    regs = make_regs(GAIN_SLL=-20000, GAIN_PLL_P=4000, AID_CODE=0x3FFFF, AID_SUB=0x2_0000)
    pa, pb = (3000, 400), (2600, 1900)
    _, out = model_only(regs, [make_frame(1, pa=pa, pb=pb)])
    pc = (5600, 2300)
    e_phase = ref.cordic_atan2(pc[1] << 7, pc[0] << 7)
    z = (pb[0] * pa[0] + pb[1] * pa[1], pb[1] * pa[0] - pb[0] * pa[1])
    e_sub = ref.cordic_atan2(z[1] >> 9, z[0] >> 9) >> 1
    dc = (4000 * e_phase) >> 16
    assert out[0][1] == {'target': 3, 'w_carr': (CARR_BASE + dc) & MASK32,
                         'w_code': (CODE_BASE + ref.rnd(dc * 0x3FFFF, 24)) & MASK32,
                         'w_sub': (SUB_BASE + ref.rnd(dc * 0x2_0000, 24) + ref.rnd(-20000 * e_sub, 16)) & MASK32,
                         'dtheta': 0}


@pytest.mark.parametrize('dc, aid_code, aid_sub, code_term, sub_term', [
    (64, 1 << 17, 3 << 16, 1, 1),         # +0.5 and +0.75
    (-64, 1 << 17, 3 << 16, 0, -1),       # -0.5 and -0.75
    (128, 3 << 16, 1 << 16, 2, 1),        # +1.5 and +0.5
    (-128, 3 << 16, 1 << 16, -1, 0),      # -1.5 and -0.5
])
def test_aiding_rounds_half_up(dc, aid_code, aid_sub, code_term, sub_term):
    # Synchronized from the first dump with Pc = (1000, 1000), and the PLL
    # gain picked so that (G*e_phase) >> 16 lands on dc.
    e_phase = ref.cordic_atan2(1000 << 7, 1000 << 7)
    assert e_phase == 8190
    gain = -((-dc << 16) // e_phase)
    assert (gain * e_phase) >> 16 == dc
    assert (dc * aid_code + (1 << 23)) >> 24 == code_term
    assert (dc * aid_sub + (1 << 23)) >> 24 == sub_term

    regs = make_regs(GAIN_PLL_P=gain, AID_CODE=aid_code, AID_SUB=aid_sub)
    _, out = model_only(regs, [make_frame(1, pa=(1000, 1000))])
    assert out[0][1] == {'target': 3, 'w_carr': (CARR_BASE + dc) & MASK32,
                         'w_code': (CODE_BASE + code_term) & MASK32,
                         'w_sub': (SUB_BASE + sub_term) & MASK32, 'dtheta': 0}


@pytest.mark.parametrize('gain, term', [(128, 1), (-128, 0), (127, 0), (129, 1), (-129, -1)])
def test_sll_correction_rounds_half_up(gain, term):
    # Pb' * conj(Pa') = (16,000,000, 784,000), its angle 512, so e_sub = 256
    # and GAIN_SLL = 128 makes exactly +0.5
    pa, pb = (4000, 0), (4000, 196)
    assert (16_000_000 >> 9, 784_000 >> 9) == (31250, 1531)
    assert ref.cordic_atan2(1531, 31250) == 512
    assert (gain * 256 + (1 << 15)) >> 16 == term

    regs = make_regs(GAIN_SLL=gain)
    _, out = model_only(regs, [make_frame(1, pa=pa, pb=pb)])
    assert out[0][1]['w_sub'] == (SUB_BASE + term) & MASK32
    assert out[0][1]['w_carr'] == CARR_BASE and out[0][1]['w_code'] == CODE_BASE


FLL_FRAMES = [make_frame(1, pa=(3000, 0)), make_frame(2, pa=(-2000, 600))]


def test_fll_not_folded_once_synchronized():
    # cross = 1,800,000 and dot = -6,000,000 between the two dumps
    assert (1_800_000 >> 11, -6_000_000 >> 11) == (878, -2930)
    e_freq = ref.cordic_atan2(878, -2930)
    assert e_freq == 29730                  # 163.3 degrees
    assert (1000 * e_freq) >> 16 == 453

    _, out = model_only(make_regs(GAIN_FLL=1000), FLL_FRAMES)
    assert sync_flags(out[1][0]) == (1, 1)
    assert out[0][1]['w_carr'] == CARR_BASE
    assert out[1][1]['w_carr'] == CARR_BASE + 453
    assert out[1][1]['dtheta'] == 0


def test_fll_folded_before_synchronization():
    assert (-1_800_000 >> 11, 6_000_000 >> 11) == (-879, 2929)
    e_freq = ref.cordic_atan2(-879, 2929)
    assert e_freq == -3044                  # -16.7 degrees
    assert (1000 * e_freq) >> 16 == -47

    regs = make_regs(GAIN_FLL=1000, sec_a=[0, 1, 1, 0, 1], sec_b=[1, 0, 0, 1, 1])
    _, out = model_only(regs, FLL_FRAMES)
    assert sync_flags(out[1][0]) == (0, 0)
    assert out[1][1]['w_carr'] == CARR_BASE - 47


def test_empty_prompts_give_zero_angles():
    # With atan2(0, 0) = 0 an empty dump moves no word, whatever the gains.
    # The iteration alone would give 18182 for the PLL and the FLL and 9091
    # for the SLL.
    # Dumps 3 and 4 carry Pa = (40, 0). The CORDIC puts it at angle 0, and
    # its products with the previous prompt (at most 1,600) vanish after >> 11.
    assert ref.cordic_atan2(0, 40 << 7) == 0
    regs = make_regs(GAIN_PLL_P=-3000, GAIN_PLL_I=700, GAIN_FLL=900, GAIN_DLL=20000,
                     GAIN_SLL=-20000, AID_CODE=0x3FFFF, AID_SUB=0x3FFFF)
    _, out = model_only(regs, [make_frame(d, pa=(40, 0) if d > 2 else (0, 0)) for d in range(1, 5)])
    for _, update in out:
        assert update['w_carr'] == CARR_BASE and update['w_code'] == CODE_BASE
        assert update['w_sub'] == SUB_BASE and update['dtheta'] == 0


def test_update_target_is_k_plus_2():
    regs = make_regs()
    loop = LoopChannel(0, regs)
    loop.start()
    for index in (1, 2, 3, 100, 253, 254, 255, 0, 1):
        _, update = loop.process_dump(make_frame(index, pa=(3000, 10), pb=(3000, 10)))
        assert int(update['target']) & 0xFF == (index + 2) & 0xFF


# SECONDARY CODES

def brute_candidates(chips, transitions):
    """Indices i of the current dump consistent with every observed transition."""
    length = len(chips)
    found = []
    for i in range(length):
        ok = True
        for back, observed in enumerate(reversed(transitions)):
            at = (i - back) % length
            if (chips[at] ^ chips[(at - 1) % length]) != observed:
                ok = False
                break
        if ok:
            found.append(i)
    return found


def chip_sign(bit):
    return 1 - 2 * bit


def sync_flags(record):
    return (record[0] >> 3) & 1, (record[0] >> 4) & 1


def test_secondary_sync_reached_at_expected_dump():
    rng = np.random.default_rng(42)
    chips = [int(v) for v in rng.integers(0, 2, 25)]
    first_index = 17
    sequence = [chips[(first_index + k) % 25] for k in range(40)]   # chip of dumps 1, 2, ...
    transitions = []
    expected_dump = None
    for dump in range(2, 41):
        transitions.append(int(sequence[dump - 1] != sequence[dump - 2]))
        if len(brute_candidates(chips, transitions)) == 1:
            expected_dump = dump
            break
    assert expected_dump is not None and expected_dump > 2
    expected_index = (first_index + expected_dump - 1) % 25
    assert brute_candidates(chips, transitions) == [expected_index]

    regs = make_regs(sec_a=chips)
    pair = Pair(regs)
    for dump in range(1, expected_dump + 6):
        sign = chip_sign(sequence[dump - 1])
        model_record, model_update, reference_record, reference_update = pair.feed(
            make_frame(dump, pa=(5000 * sign, 1200 * sign), pb=(4000, 300)))
        synced = dump >= expected_dump
        assert sync_flags(model_record)[0] == int(synced), dump
        sec_index = (model_record[2] >> 16) & 0xFF
        if synced:
            assert sec_index == (first_index + dump - 1) % 25
            assert (int(pair.model.state['STATE']) >> 4) & 1 == 1
        else:
            assert sec_index == 0xFF
            assert (int(pair.model.state['STATE']) >> 4) & 1 == 0
        assert model_update['dtheta'] == 0
        assert model_record == reference_record and model_update == reference_update


def test_secondary_mask_resets_on_contradiction():
    # chips 0 1 1 0 0 0 0 0: a transition after a transition fits no index, so
    # the mask returns to all ones at dump 3 and synchronization starts over.
    chips = [0, 1, 1, 0, 0, 0, 0, 0]
    assert brute_candidates(chips, [1]) == [1, 3]
    assert brute_candidates(chips, [1, 1]) == []
    index_at_3 = 4
    sequence = [0, 1, 0] + [chips[(index_at_3 + k) % 8] for k in range(1, 30)]
    transitions = []
    expected_dump = None
    for dump in range(4, 33):
        transitions.append(int(sequence[dump - 1] != sequence[dump - 2]))
        if len(brute_candidates(chips, transitions)) == 1:
            expected_dump = dump
            break
    assert expected_dump is not None
    expected_index = (index_at_3 + expected_dump - 3) % 8

    regs = make_regs(sec_a=chips, sec_b=[1])
    loop, out = model_only(regs, [make_frame(d, pa=(chip_sign(sequence[d - 1]) * 3000, 500),
                                             pb=(2000, 0)) for d in range(1, expected_dump + 3)])
    first_sync = next(d for d, (record, _) in enumerate(out, start=1) if sync_flags(record)[0])
    assert first_sync == expected_dump
    assert (out[expected_dump - 1][0][2] >> 16) & 0xFF == expected_index
    assert (out[expected_dump][0][2] >> 16) & 0xFF == (expected_index + 1) % 8


def expected_indices(chips, prompts, dumps):
    """Each pilot's secondary index per dump (None while unsynchronized), found
    by brute force over the transitions seen since that pilot's last restart."""
    first = {'a': 2, 'b': 2}
    index = {'a': None, 'b': None}
    synced = False
    out = []
    for dump in range(1, dumps + 1):
        for pilot in 'ab':
            if index[pilot] is not None:
                index[pilot] = (index[pilot] + 1) % len(chips[pilot])
            elif dump >= first[pilot]:
                seen = [int(prompts[pilot][k][0] * prompts[pilot][k - 1][0]
                            + prompts[pilot][k][1] * prompts[pilot][k - 1][1] < 0)
                        for k in range(first[pilot], dump + 1)]
                found = brute_candidates(chips[pilot], seen)
                if len(found) == 1:
                    index[pilot] = found[0]
                elif not found:
                    first[pilot] = dump + 1
        if not synced and None not in index.values() and index['a'] != index['b']:
            index = {'a': None, 'b': None}
            first = {'a': dump + 1, 'b': dump + 1}
        synced = None not in index.values()
        out.append((index['a'], index['b']))
    return out


def two_pilot_run(seed, offset_a, offset_b, dumps, glitch=None):
    """Both pilots with 16-chip codes; the lower pilot's sequence starts at
    offset_a on dump 1, the upper one's at offset_b. A glitch dump flips the
    upper pilot's prompt once."""
    rng = np.random.default_rng(seed)
    chips = {'a': [int(v) for v in rng.integers(0, 2, 16)],
             'b': [int(v) for v in rng.integers(0, 2, 16)]}
    prompts = {'a': {}, 'b': {}}
    frames = []
    for dump in range(1, dumps + 1):
        sign_a = chip_sign(chips['a'][(offset_a + dump - 1) % 16])
        sign_b = chip_sign(chips['b'][(offset_b + dump - 1) % 16]) * (-1 if dump == glitch else 1)
        prompts['a'][dump] = (5000 * sign_a, 1200 * sign_a)
        prompts['b'][dump] = (4000 * sign_b, 300 * sign_b)
        frames.append(make_frame(dump, pa=prompts['a'][dump], pb=prompts['b'][dump]))
    regs = make_regs(sec_a=chips['a'], sec_b=chips['b'], GAIN_PLL_P=-2000, GAIN_SLL=-9000,
                     GAIN_FLL=300)
    return regs, frames, expected_indices(chips, prompts, dumps)


def observed_indices(record):
    flags = sync_flags(record)
    found = ((record[2] >> 16) & 0xFF, (record[2] >> 24) & 0xFF)
    return tuple(value if flag else None for flag, value in zip(flags, found)), found


def check_indices(out, expected):
    for dump, ((record, update), indices) in enumerate(zip(out, expected), start=1):
        got, raw = observed_indices(record)
        assert got == indices, dump
        assert raw == tuple(0xFF if value is None else value for value in indices), dump


def test_pilots_agreeing_on_index_synchronize():
    # upper pilot resolves at dump 5, lower at 13, both on the true index
    regs, frames, expected = two_pilot_run(0, 3, 3, 20)
    assert expected[3] == (None, None) and expected[4] == (None, 7)
    assert expected[11] == (None, 14) and expected[12] == (15, 15)
    assert all(indices == ((3 + d) % 16,) * 2 for d, indices in enumerate(expected) if d >= 12)
    _, out = model_only(regs, frames)
    check_indices(out, expected)
    assert all(sync_flags(record) == (1, 1) for record, _ in out[12:])


def test_disagreeing_pilot_indices_restart_both():
    # The upper pilot's sequence runs 6 chips ahead, so the two indices never
    # agree and every time both have one candidate both masks start over.
    regs, frames, expected = two_pilot_run(5, 3, 9, 45)
    assert expected[4:7] == [(7, None), (8, None), (None, None)]     # restart at dump 7
    assert expected[10:12] == [(13, None), (None, None)]             # and at dump 12
    assert expected[17:19] == [(None, 10), (None, None)]             # and at dump 19
    assert expected[22:24] == [(None, 15), (None, None)]             # and at dump 24
    assert expected[27:31] == [(14, None), (15, None), (0, None), (None, None)]
    assert all(None in indices for indices in expected)
    _, out = model_only(regs, frames)
    check_indices(out, expected)
    assert all(update['dtheta'] == 0 for _, update in out)


def test_wrong_index_after_glitch_restarts_then_agrees():
    # One flipped upper prompt at dump 3 sends that pilot to index 13 where
    # the truth is 7. The lower pilot resolves at dump 7 on index 11, both
    # restart, the upper pilot resolves again at dump 9 and the lower one at
    # dump 12, both on the true index.
    regs, frames, expected = two_pilot_run(3, 5, 5, 20, glitch=3)
    assert expected[2:7] == [(None, 13), (None, 14), (None, 15), (None, 0), (None, None)]
    assert expected[7:12] == [(None, None), (None, 13), (None, 14), (None, 15), (0, 0)]
    assert all(indices == ((5 + d) % 16,) * 2 for d, indices in enumerate(expected) if d >= 11)
    _, out = model_only(regs, frames)
    check_indices(out, expected)


def test_trivial_secondary_counts_as_synchronized():
    for regs in (make_regs(), make_regs(sec_a=[1], sec_b=[0]),
                 make_regs(epochs=2, sec_a=[0, 1, 1, 0], sec_b=[1, 0, 1])):
        loop, out = model_only(regs, [make_frame(1, pa=(3000, 0), pb=(3000, 0))])
        assert sync_flags(out[0][0]) == (1, 1)
        assert (int(loop.state['STATE']) >> 4) & 3 == 3


# HALF-CYCLE STEP

def half_cycle_run(real_sign):
    rng = np.random.default_rng(42)
    chips = [int(v) for v in rng.integers(0, 2, 25)]
    first_index = 17
    sequence = [chips[(first_index + k) % 25] for k in range(40)]
    transitions = []
    sync_dump = None
    for dump in range(2, 41):
        transitions.append(int(sequence[dump - 1] != sequence[dump - 2]))
        if len(brute_candidates(chips, transitions)) == 1:
            sync_dump = dump
            break
    regs = make_regs(sec_a=chips, GAIN_PLL_P=-32768)
    frames = []
    for dump in range(1, sync_dump + 4):
        sign = chip_sign(sequence[dump - 1])
        carrier = real_sign if dump < sync_dump + 2 else 1   # half-cycle step lands at sync + 2
        frames.append(make_frame(dump, pa=(carrier * sign * 5000, carrier * sign * -1200)))
    loop, out = model_only(regs, frames)
    return sync_dump, out


def test_half_cycle_step_when_combined_prompt_is_negative():
    sync_dump, out = half_cycle_run(-1)
    e_phase = ref.cordic_atan2(-1200 << 7, 5000 << 7)
    assert e_phase == -2456
    settled = (CARR_BASE + ((-32768 * e_phase) >> 16)) & MASK32
    for dump, (record, update) in enumerate(out, start=1):
        if dump < sync_dump:
            # Costas on the lower pilot hides the sign before synchronization
            assert update['w_carr'] == settled and update['dtheta'] == 0
        elif dump == sync_dump:
            assert update['dtheta'] == HALF_CYCLE
            assert update['target'] == (dump + 2) & 0xFF
        else:
            # the dump after the step decision is negated, later ones are shifted
            assert update['dtheta'] == 0
            assert update['w_carr'] == settled, dump


def test_no_half_cycle_step_when_combined_prompt_is_positive():
    sync_dump, out = half_cycle_run(+1)
    assert all(update['dtheta'] == 0 for _, update in out)


def test_step_decision_dump_uses_the_combined_prompt_as_formed():
    # The negation applies from the dump after the decision. At the decision
    # dump the PLL sees Pc = (-5000, 1200) itself.
    sync_dump, out = half_cycle_run(-1)
    e_phase = ref.cordic_atan2(1200 << 7, -5000 << 7)
    assert e_phase == 30312
    assert out[sync_dump - 1][1]['w_carr'] == (CARR_BASE + ((-32768 * e_phase) >> 16)) & MASK32


@pytest.mark.parametrize('raw, scaled', [
    (-32768, 32767),      # negated first, then clamped
    (-40000, 32767),
    (32768, -32768),      # 32768 alone would clamp to 32767
    (40000, -32768),
    (-32767, 32767),
    (1234, -1234),
])
def test_half_cycle_negation_clamps_after_negating(raw, scaled):
    # The dump after the step decision is negated. Its lower pilot prompt is
    # (raw, 0), seen through CdLi with T_LOSS = 0.
    rng = np.random.default_rng(42)
    chips = [int(v) for v in rng.integers(0, 2, 25)]
    sequence = [chips[(17 + k) % 25] for k in range(40)]
    sync_dump, _ = half_cycle_run(-1)
    frames = [make_frame(d, pa=(-chip_sign(sequence[d - 1]) * 5000, chip_sign(sequence[d - 1]) * 1200))
              for d in range(1, sync_dump + 1)]
    frames.append(make_frame(sync_dump + 1, pa=(raw, 0)))
    loop, out = model_only(make_regs(sec_a=chips, GAIN_PLL_P=-32768), frames)
    assert out[sync_dump - 1][1]['dtheta'] == HALF_CYCLE

    code_li = 0
    for dump in range(1, sync_dump + 2):
        power = 5000 ** 2 + 1200 ** 2 if dump <= sync_dump else scaled ** 2
        code_li += (power - code_li) >> 4
    assert int(loop.state['CODE_LI']) & MASK32 == code_li >> 4


# LOCK INDICATORS AND STATES

def test_code_indicator_starts_at_twice_loss_threshold():
    loop = LoopChannel(0, make_regs(T_LOSS=1000, T_SUB=3, T_CARR=4))
    loop.start()
    state = state_of(loop)
    assert state['CODE_LI'] == 2000
    assert state['SUB_LI'] == 0 and state['CARR_LI'] == 0
    assert state['STATE'] & 0xF == 0b0011


def test_weak_first_dump_keeps_code_lock():
    # CdLi starts at 32,000, so an empty first dump leaves 30,000 (1,875 after
    # the shift) and the channel tracks on. Started at 16,000 it would fall to
    # 937 and stop. Empty dumps from then on end it at dump 11.
    code_li, lost_at = 1000 << 5, None
    for dump in range(1, 20):
        code_li += (0 - code_li) >> 4
        if lost_at is None and code_li >> 4 < 1000:
            lost_at = dump
    assert lost_at == 11
    assert (16000 + ((0 - 16000) >> 4)) >> 4 == 937

    regs = make_regs(T_LOSS=1000)
    loop, out = model_only(regs, [make_frame(d) for d in range(1, 13)])
    assert [record[0] & 1 for record, _ in out] == [1] * 10 + [0] * 2
    assert all(update is not None for _, update in out[:10])
    assert all(update is None for _, update in out[10:])

    loop, out = model_only(regs, [make_frame(1)])
    assert int(loop.state['CODE_LI']) & MASK32 == 1875
    assert out[0][1] is not None


def lock_frames():
    strong = [make_frame(d, pa=(90, 0), pb=(90, 0)) for d in range(1, 14)]
    weak = [make_frame(d, pa=(0, 0), pb=(0, 0)) for d in range(14, 20)]
    again = [make_frame(d, pa=(90, 0), pb=(90, 0)) for d in range(20, 24)]
    return strong + weak + again


def test_lock_sequence_and_loss():
    regs = make_regs(T_LOSS=1000, T_SUB=500, T_CARR=1000)
    loop, out = model_only(regs, lock_frames())
    lock_bits = [record[0] & 0x7 for record, _ in out]

    # CdLi falls from 32,000 toward 16,200, SbLi and CrLi both climb toward
    # 32,400, then every indicator decays over the empty dumps
    code_li, sub_li, expected = 1000 << 5, 0, []
    for dump in range(1, 20):
        strong = dump < 14
        code_li += ((16200 if strong else 0) - code_li) >> 4
        sub_li += ((32400 if strong else 0) - sub_li) >> 4
        if code_li >> 4 < 1000:
            expected.append(0)
        else:
            sub = (sub_li >> 4) > 500
            expected.append(1 | (sub << 1) | ((sub and (sub_li >> 4) > 1000) << 2))
    assert (code_li >> 4, sub_li >> 4) == (976, 780)
    assert expected == [0b001] * 4 + [0b011] * 6 + [0b111] * 5 + [0b011] * 3 + [0]

    assert lock_bits == expected + [0] * 4
    assert all(update is not None for _, update in out[:18])
    assert all(update is None for _, update in out[18:])
    assert int(loop.state['STATE']) & 0xF == 0b0001


def test_lock_indicators_match_reference():
    # After a loss the secondary sync bits are not defined, so they are masked.
    regs = make_regs(T_LOSS=1000, T_SUB=500, T_CARR=1000)
    pair = Pair(regs)
    for frame in lock_frames():
        model_record, model_update, reference_record, reference_update = pair.feed(frame)
        model_state = state_of(pair.model)
        reference_state = {k: v & MASK32 for k, v in pair.reference.registers().items()}
        if not pair.reference.code_lock:
            model_record[0] &= ~0x18
            reference_record[0] &= ~0x18
            model_state['STATE'] &= ~0x30
            reference_state['STATE'] &= ~0x30
        assert model_record == reference_record
        assert model_update == reference_update
        for key, value in reference_state.items():
            assert model_state[key] == value, key


# RECORDS

def test_dump_record_carries_raw_prompts_and_fields():
    regs = make_regs(shift=9, sec_a=[0, 1, 1], sec_b=[1, 1, 0])
    loop = LoopChannel(7, regs)
    loop.start()
    acc = [-(1 << 27), (1 << 27) - 1, 123456, -654321, 5, -6, 7000000, -8, 9, 10, 11, 12, 13, 14, 15, 16]
    frame = {'type': 'dump', 'channel': 7, 'index': 1, 'count': 0xABCD_1234_5678, 'acc': acc,
             'overrun': True}
    record, _ = loop.process_dump(frame)
    record = words(record)
    assert len(record) == 11
    assert record[0] == (1 << 28) | (7 << 23) | (11 << 16) | (1 << 8) | 0b100001
    assert record[1] == 0x1234_5678
    assert record[2] == 0xFFFF_ABCD
    assert record[3:] == [v & MASK32 for v in acc[:8]]


def test_tic_record_uses_current_flags():
    regs = make_regs(T_LOSS=1000, T_SUB=500, T_CARR=1000)
    pair = Pair(regs)
    tic = {'type': 'tic', 'channel': 0, 'index': 6, 'count': 720_000, 'overrun': False}
    for frame in lock_frames()[:12]:
        pair.feed(frame)
        # the phases come from the engine's carried state
        state = pair.model.carried.tic(tic['count'])
        assert words(pair.model.tic_record(dict(tic))) == pair.reference.tic_record(dict(tic, **state))
    assert words(pair.model.tic_record(dict(tic)))[0] & 0xFF == 0b11111


# LONG RUN AGAINST THE REFERENCE

# Aligned runs start both secondary sequences on the same epoch, as the two
# pilots do, so the channel synchronizes; the others keep disagreeing.
@pytest.mark.parametrize('seed, aligned', [(1, False), (2, False), (3, False),
                                           (4, True), (5, True), (6, True)])
def test_random_dumps_match_reference(seed, aligned):
    rng = np.random.default_rng(seed)
    length_b = 20 if aligned else 16
    chips_a = [int(v) for v in rng.integers(0, 2, 20)]
    chips_b = [int(v) for v in rng.integers(0, 2, length_b)]
    regs = make_regs(shift=int(rng.integers(0, 4)), sec_a=chips_a, sec_b=chips_b,
                     GAIN_PLL_P=int(rng.integers(-3000, 3000)), GAIN_PLL_I=int(rng.integers(-500, 500)),
                     GAIN_FLL=int(rng.integers(-800, 800)), GAIN_DLL=int(rng.integers(-30000, 30000)),
                     GAIN_SLL=int(rng.integers(-30000, 30000)), AID_CODE=int(rng.integers(0, 1 << 18)),
                     AID_SUB=int(rng.integers(0, 1 << 18)), T_LOSS=2000, T_SUB=300, T_CARR=500,
                     CARR_BASE=int(rng.integers(-(1 << 28), 1 << 28)))
    pair = Pair(regs)
    phase = rng.uniform(0, 2 * np.pi)
    index_a, index_b = int(rng.integers(0, 20)), int(rng.integers(0, length_b))
    if aligned:
        index_b = index_a
    synchronized = 0
    for dump in range(1, 90):
        phase += rng.normal(0, 0.2)
        amplitude = 4000 * (1 << int(regs['CODE_CFG'] >> 24))
        sign_a = chip_sign(chips_a[(index_a + dump) % 20])
        sign_b = chip_sign(chips_b[(index_b + dump) % length_b])
        unit = (np.cos(phase), np.sin(phase))

        def noisy(scale, sign=1):
            return (int(sign * scale * unit[0] + rng.normal(0, 300)),
                    int(sign * scale * unit[1] + rng.normal(0, 300)))

        frame = make_frame(dump, pa=noisy(amplitude, sign_a), pb=noisy(amplitude, sign_b),
                           da=noisy(amplitude), db=noisy(amplitude), ea=noisy(amplitude * 0.6),
                           la=noisy(amplitude * 0.5), eb=noisy(amplitude * 0.55),
                           lb=noisy(amplitude * 0.6), overrun=bool(rng.random() < 0.05))
        model_record, model_update, reference_record, reference_update = pair.feed(frame)
        assert model_record == reference_record, dump
        assert model_update == reference_update, dump
        model_state = state_of(pair.model)
        for key, value in pair.reference.registers().items():
            assert model_state[key] == value & MASK32, (dump, key)
        synchronized += sync_flags(reference_record) == (1, 1)
    assert (synchronized > 40) == aligned
