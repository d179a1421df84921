import numpy as np
import pytest

import spec_reference as ref
from spec_reference import MASK32, signed
from model import tables
from carried import CarriedChannel as Channel

ONE_CHIP = MASK32  # with a start fraction of 2^31 the code advances exactly one chip per sample


# HELPERS

def random_codes(rng, length):
    return rng.integers(0, 2, size=(4, length), dtype=np.uint8)


def random_samples(rng, count):
    return (rng.integers(0, 16, size=count, dtype=np.uint8),
            rng.integers(0, 16, size=count, dtype=np.uint8))


def start_args(**overrides):
    args = dict(arm=100, chip=0, cfrac=1 << 31, sub_phase=0, carr_phase=0, w_carr=0,
                w_code=ONE_CHIP, w_sub=0, code_len=40, epochs=1)
    args.update(overrides)
    return args


def normalize(frame):
    out = {'type': frame['type'], 'index': int(frame['index']) & 0xFF, 'count': int(frame['count'])}
    if frame['type'] == 'dump':
        out['acc'] = [int(v) for v in frame['acc']]
        out['overrun'] = bool(frame['overrun'])
    else:
        out['chip'] = int(frame['chip'])
        for key in ('cfrac', 'sub_phase', 'sub_cycles', 'carr_phase', 'carr_cycles'):
            out[key] = int(frame[key]) & MASK32
    return out


def ordered(frames):
    rank = {'dump': 0, 'tic': 1}
    return sorted((normalize(f) for f in frames), key=lambda f: (f['count'], rank[f['type']]))


def dumps(frames):
    return [f for f in ordered(frames) if f['type'] == 'dump']


def tics(frames):
    return [f for f in ordered(frames) if f['type'] == 'tic']


def run_both(codes, args, ci, cq, count0=0, tic_period=1_000_000, blocks=None, actions=()):
    """Run the model and the reference on the same samples.

    actions: list of (after_count, method, kwargs), applied once every sample
    up to and including after_count has been processed.
    """
    model = Channel(codes)
    reference = ref.ReferenceChannel(codes)
    model.start(**args)
    reference.start(**args)
    total = len(ci)
    if blocks is None:
        cuts = sorted({a[0] - count0 + 1 for a in actions} | {total})
    else:
        cuts = sorted(set(blocks) | {a[0] - count0 + 1 for a in actions} | {total})
    model_frames, reference_frames = [], []
    position = 0
    for cut in cuts:
        if cut <= position:
            continue
        model_frames += model.run(ci[position:cut], cq[position:cut], count0 + position, tic_period)
        reference_frames += reference.run(ci[position:cut], cq[position:cut], count0 + position,
                                          tic_period)
        position = cut
        for after, method, kwargs in actions:
            if after - count0 + 1 == cut:
                getattr(model, method)(**kwargs)
                getattr(reference, method)(**kwargs)
    return model_frames, reference_frames


def constant_samples(count, ci, cq):
    return np.full(count, ci, dtype=np.uint8), np.full(count, cq, dtype=np.uint8)


# OSCILLATORS

@pytest.mark.parametrize('w_carr, w_sub, carr_phase, sub_phase', [
    (0x3456789A, 0x1234567, 0xFFFFF000, 0x80000000),
    (-0x3456789A, -0x7654321, 0x00000800, 0x00000010),
])
def test_nco_steps_and_cycle_counts(w_carr, w_sub, carr_phase, sub_phase):
    length = 37
    args = start_args(arm=50, chip=30, cfrac=0x9000_0000, w_code=0xB000_0000, code_len=length,
                      carr_phase=carr_phase, sub_phase=sub_phase, w_carr=w_carr, w_sub=w_sub)
    codes = np.zeros((4, length), dtype=np.uint8)
    ci, cq = constant_samples(400, 3, 12)
    channel = Channel(codes)
    channel.start(**args)
    frames = tics(channel.run(ci, cq, 0, 1))
    assert [f['count'] for f in frames] == list(range(50, 400))
    for frame in frames:
        steps = frame['count'] - 50
        theta, cycles = ref.closed_form_carrier(carr_phase, w_carr, steps)
        assert frame['carr_phase'] == theta
        assert signed(frame['carr_cycles'], 32) == cycles
        psi, sub_cycles = ref.closed_form_carrier(sub_phase, w_sub, steps)
        assert frame['sub_phase'] == psi
        assert signed(frame['sub_cycles'], 32) == sub_cycles
        chip, cfrac, _ = ref.closed_form_code(30, 0x9000_0000, 0xB000_0000, steps, length)
        assert (frame['chip'], frame['cfrac']) == (chip, cfrac)
    last = frames[-1]
    if w_carr > 0:
        assert signed(last['carr_cycles'], 32) > 50
    else:
        assert signed(last['carr_cycles'], 32) < -50


def test_carrier_single_wrap_up_and_down():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(103, 8, 8)
    up = Channel(codes)
    up.start(**start_args(carr_phase=0xFFFFFFFF - 5, w_carr=10))
    assert [f['carr_cycles'] for f in tics(up.run(ci, cq, 0, 1))] == [0, 1, 1]
    down = Channel(codes)
    down.start(**start_args(carr_phase=5, w_carr=-10))
    frames = tics(down.run(ci, cq, 0, 1))
    assert [signed(f['carr_cycles'], 32) for f in frames] == [0, -1, -1]
    assert [f['carr_phase'] for f in frames] == [5, (5 - 10) & MASK32, (5 - 20) & MASK32]


def test_code_chip_wraps_at_length():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(200, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args(chip=30))
    chips = [f['chip'] for f in tics(channel.run(ci, cq, 0, 1))]
    assert chips[:13] == list(range(30, 40)) + [0, 1, 2]
    assert max(chips) == 39
    assert chips[40:53] == chips[:13]


# DUMP BOUNDARIES

def test_dump_boundary_and_first_latched_index():
    # Start at 100 on chip 0, one chip per sample, L = 40: the step of sample
    # 139 wraps the code, sample 140 reads early chip 0 and the prompt reads
    # chip 0 at 144. Dump 0 is [100, 144) and is never latched.
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(400, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args())
    frames = dumps(channel.run(ci, cq, 0, 1_000_000))
    assert [(f['index'], f['count']) for f in frames] == [(1, 184), (2, 224), (3, 264), (4, 304),
                                                          (5, 344), (6, 384)]


def test_dump_boundary_lands_where_prompt_reads_chip_zero():
    rng = np.random.default_rng(7)
    length = 200
    codes = random_codes(rng, length)
    ci, cq = constant_samples(1500, 8, 8)
    args = start_args(arm=13, chip=150, cfrac=0x1234_5678, w_code=0xE000_0000, code_len=length)
    channel = Channel(codes)
    channel.start(**args)
    frames = dumps(channel.run(ci, cq, 0, 1_000_000))
    wraps = []
    for steps in range(1, 1500 - 13):
        chip, _, carries = ref.closed_form_code(150, 0x1234_5678, 0xE000_0000, steps, length)
        previous = ref.closed_form_code(150, 0x1234_5678, 0xE000_0000, steps - 1, length)[2]
        if chip == 0 and carries != previous:
            wraps.append(13 + steps)
    boundaries = [first_zero + 4 for first_zero in wraps]
    expected = [(k, boundaries[k]) for k in range(1, len(boundaries)) if boundaries[k] < 1500]
    assert [(f['index'], f['count']) for f in frames] == expected


def test_epochs_per_dump_spacing():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(800, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args(epochs=3))
    frames = dumps(channel.run(ci, cq, 0, 1_000_000))
    counts = [f['count'] for f in frames]
    assert len(counts) >= 4
    assert all(b - a == 120 for a, b in zip(counts, counts[1:]))
    assert [f['index'] for f in frames] == list(range(1, len(frames) + 1))
    assert all(count % 40 == 144 % 40 for count in counts)


def test_epochs_per_dump_first_dump_ends_at_nth_epoch():
    # Epoch boundaries fall at 144, 184, 224, ... and every third one ends a
    # dump, so dump 0 ends at 224 and dump 1 at 344.
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(800, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args(epochs=3))
    frames = dumps(channel.run(ci, cq, 0, 1_000_000))
    assert [(f['index'], f['count']) for f in frames[:3]] == [(1, 344), (2, 464), (3, 584)]


# CORRELATORS

@pytest.mark.parametrize('perturbed, early, prompt, late', [
    (160, -1, +1, +1),
    (164, +1, -1, +1),
    (168, +1, +1, -1),
])
def test_early_prompt_late_delay(perturbed, early, prompt, late):
    # Every code has its single -1 chip at chip 20. Early chip 20 is read at
    # sample 160 in dump 1 [144, 184), the prompt 4 and the late 8 samples later.
    codes = np.zeros((4, 40), dtype=np.uint8)
    codes[:, 20] = 1
    theta_index, sub_index = 9, 2
    args = start_args(carr_phase=theta_index << 26, sub_phase=sub_index << 29)
    base_ci, base_cq = constant_samples(200, 3, 11)
    moved_ci, moved_cq = base_ci.copy(), base_cq.copy()
    moved_ci[perturbed], moved_cq[perturbed] = 14, 0

    results = []
    for ci, cq in ((base_ci, base_cq), (moved_ci, moved_cq)):
        channel = Channel(codes)
        channel.start(**args)
        frame = dumps(channel.run(ci, cq, 0, 1_000_000))[0]
        assert (frame['index'], frame['count']) == (1, 184)
        results.append(frame['acc'])
    difference = [b - a for a, b in zip(*results)]

    ya0, yb0 = ref.sideband_products(3, 11, theta_index, sub_index)
    ya1, yb1 = ref.sideband_products(14, 0, theta_index, sub_index)
    dya = (ya1[0] - ya0[0], ya1[1] - ya0[1])
    dyb = (yb1[0] - yb0[0], yb1[1] - yb0[1])
    assert dya != (0, 0) and dyb != (0, 0)
    expected = ([dya[0] * prompt, dya[1] * prompt] * 2 + [dyb[0] * prompt, dyb[1] * prompt] * 2
                + [dya[0] * early, dya[1] * early, dya[0] * late, dya[1] * late]
                + [dyb[0] * early, dyb[1] * early, dyb[0] * late, dyb[1] * late])
    assert difference == expected


@pytest.mark.parametrize('seed, epochs', [(1, 1), (2, 1), (3, 2)])
def test_accumulators_match_sample_reference(seed, epochs):
    rng = np.random.default_rng(seed)
    length = 200
    codes = random_codes(rng, length)
    total = 1700 if epochs == 1 else 3000
    ci, cq = random_samples(rng, total)
    args = start_args(arm=int(rng.integers(20, 60)), chip=int(rng.integers(0, length - 10)),
                      cfrac=int(rng.integers(0, 1 << 32)), sub_phase=int(rng.integers(0, 1 << 32)),
                      carr_phase=int(rng.integers(0, 1 << 32)),
                      w_carr=int(rng.integers(-(1 << 29), 1 << 29)),
                      w_code=0xE000_0000 + int(rng.integers(0, 1 << 24)),
                      w_sub=int(rng.integers(-(1 << 31), 1 << 31)),
                      code_len=length, epochs=epochs)
    model_frames, reference_frames = run_both(codes, args, ci, cq, count0=5, tic_period=97)
    assert len(dumps(reference_frames)) >= 5
    assert ordered(model_frames) == ordered(reference_frames)


def test_block_splits_do_not_change_frames():
    rng = np.random.default_rng(11)
    length = 200
    codes = random_codes(rng, length)
    ci, cq = random_samples(rng, 1500)
    args = start_args(arm=40, chip=3, cfrac=77, w_carr=0x0123_4567, w_code=0xE100_0000,
                      w_sub=-0x2345_6789, code_len=length)
    whole = Channel(codes)
    whole.start(**args)
    expected = ordered(whole.run(ci, cq, 0, 89))
    pieces = Channel(codes)
    pieces.start(**args)
    frames = []
    cuts = [0, 1, 2, 41, 44, 300, 301, 777, 1200, 1500]
    for begin, end in zip(cuts, cuts[1:]):
        frames += pieces.run(ci[begin:end], cq[begin:end], begin, 89)
    assert ordered(frames) == expected


# FULL SCALE

def test_largest_component_is_447():
    cos_t = [int(v) for v in tables.CARR_COS]
    sin_t = [int(v) for v in tables.CARR_SIN]
    sub_c = [int(v) for v in tables.SUB_C]
    sub_s = [int(v) for v in tables.SUB_S]
    largest = 0
    for ci in range(16):
        for cq in range(16):
            i_level, q_level = 2 * ci - 15, 2 * cq - 15
            for k in range(64):
                bi = (i_level * cos_t[k] + q_level * sin_t[k] + 4) >> 3
                bq = (q_level * cos_t[k] - i_level * sin_t[k] + 4) >> 3
                for p in range(8):
                    c, s = sub_c[p], sub_s[p]
                    largest = max(largest, abs(bi * c - bq * s), abs(bi * s + bq * c),
                                  abs(bi * c + bq * s), abs(bq * c - bi * s))
    assert largest == 447
    assert (2 ** 27 - 1) // 447 == 300_263


def test_full_scale_longest_code_does_not_wrap():
    # Constant input (code 0, 0) at carrier index 5 and subcarrier index 3
    # gives ya.re = 447 on every sample. Code 0 is all +1 and code 1 all -1,
    # so the lower data and pilot prompts reach +447 and -447 per sample.
    length = 16384
    w_code = round(10.23e6 / 120e6 * 2 ** 32)
    ya, yb = ref.sideband_products(0, 0, 5, 3)
    assert ya[0] == 447
    codes = np.zeros((4, length), dtype=np.uint8)
    codes[1, :] = 1
    codes[3, :] = 1
    samples_needed = 2 * ((length << 32) // w_code + 2) + 20
    ci, cq = constant_samples(samples_needed, 0, 0)
    channel = Channel(codes)
    channel.start(arm=0, chip=0, cfrac=0, sub_phase=3 << 29, carr_phase=5 << 26, w_carr=0,
                  w_code=w_code, w_sub=0, code_len=length, epochs=1)
    frames = dumps(channel.run(ci, cq, 0, 1 << 40))
    assert len(frames) == 1

    # wrap steps from the closed form, boundary 4 samples after the first chip-0 sample
    first_wrap = -((-(length << 32)) // w_code)
    second_wrap = -((-(2 * length << 32)) // w_code)
    start_boundary, end_boundary = first_wrap + 4, second_wrap + 4
    span = end_boundary - start_boundary
    assert span in (192_187, 192_188, 192_189)
    assert frames[0]['count'] == end_boundary
    acc = frames[0]['acc']
    expected = [ya[0] * span, ya[1] * span, -ya[0] * span, -ya[1] * span,
                yb[0] * span, yb[1] * span, -yb[0] * span, -yb[1] * span,
                -ya[0] * span, -ya[1] * span, -ya[0] * span, -ya[1] * span,
                -yb[0] * span, -yb[1] * span, -yb[0] * span, -yb[1] * span]
    assert acc == expected
    assert max(abs(v) for v in acc) == 447 * span
    assert all(-(2 ** 27) <= v < 2 ** 27 for v in acc)


# START AND STOP

def test_start_at_exact_armed_count():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(300, 8, 8)
    args = start_args(chip=5, cfrac=0x8765_4321, sub_phase=0x1111_2222, carr_phase=0x3333_4444,
                      w_carr=0x100, w_sub=0x200)
    channel = Channel(codes)
    channel.start(**args)
    frames = tics(channel.run(ci, cq, 0, 1))
    first = frames[0]
    assert first['count'] == 100
    assert first['index'] == 0
    assert (first['chip'], first['cfrac'], first['sub_phase'], first['carr_phase']) == \
        (5, 0x8765_4321, 0x1111_2222, 0x3333_4444)
    assert (first['sub_cycles'], first['carr_cycles']) == (0, 0)

    shifted = Channel(codes)
    shifted.start(**dict(args, arm=101))
    later = shifted.run(ci, cq, 0, 1_000_000)
    earlier = Channel(codes)
    earlier.start(**args)
    base = earlier.run(ci, cq, 0, 1_000_000)
    assert [f['count'] for f in dumps(later)] == [f['count'] + 1 for f in dumps(base)][:len(dumps(later))]
    assert len(dumps(later)) >= 3


def test_start_before_first_block_sample_is_ignored_until_armed():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(50, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args(arm=130))
    assert channel.run(ci, cq, 0, 1) == []
    assert channel.run(ci, cq, 50, 1) == []
    frames = tics(channel.run(ci, cq, 100, 1))
    assert [f['count'] for f in frames] == list(range(130, 150))


def test_stop_at_exact_armed_count():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(400, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args())
    frames = channel.run(ci[:150], cq[:150], 0, 1)
    channel.stop(arm=250)
    frames += channel.run(ci[150:], cq[150:], 150, 1)
    assert [f['count'] for f in tics(frames)] == list(range(100, 250))
    assert [(f['index'], f['count']) for f in dumps(frames)] == [(1, 184), (2, 224)]


def test_second_command_replaces_pending_start():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(300, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args())
    channel.stop(arm=250)
    assert channel.run(ci, cq, 0, 1) == []
    channel = Channel(codes)
    channel.start(**start_args())
    channel.start(**start_args(arm=120, chip=7))
    first = tics(channel.run(ci, cq, 0, 1))[0]
    assert (first['count'], first['chip']) == (120, 7)


# UPDATES

def update_setup():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(400, 8, 8)
    args = start_args(carr_phase=0x0100_0000, sub_phase=0x0200_0000, w_carr=0x0101_0101,
                      w_sub=-0x0303_0303)
    return codes, ci, cq, args


def test_update_applied_at_target_boundary():
    codes, ci, cq, args = update_setup()
    channel = Channel(codes)
    channel.start(**args)
    first = channel.run(ci[:185], cq[:185], 0, 1)
    assert (dumps(first)[-1]['index'], dumps(first)[-1]['count']) == (1, 184)
    new_carr, new_sub, dtheta = 0x0707_0707, 0x0505_0505, 0x4000_0000
    channel.update(target=3, w_carr=new_carr, w_code=ONE_CHIP, w_sub=new_sub, dtheta=dtheta)
    frames = tics(first + channel.run(ci[185:], cq[185:], 185, 1))
    state = {f['count']: f for f in frames}

    # dump 3 starts at 224, the step of sample 224 uses the new words
    for count in range(100, 225):
        assert state[count]['carr_phase'] == (0x0100_0000 + (count - 100) * 0x0101_0101) & MASK32
        assert state[count]['sub_phase'] == (0x0200_0000 - (count - 100) * 0x0303_0303) & MASK32
    theta_224 = state[224]['carr_phase']
    psi_224 = state[224]['sub_phase']
    assert state[225]['carr_phase'] == (theta_224 + new_carr + dtheta) & MASK32
    for count in range(226, 400):
        assert state[count]['carr_phase'] == (theta_224 + dtheta + (count - 224) * new_carr) & MASK32
        assert state[count]['sub_phase'] == (psi_224 + (count - 224) * new_sub) & MASK32
    assert state[224]['index'] == 3 and state[223]['index'] == 2


def test_update_reaching_channel_just_before_target_boundary():
    codes, ci, cq, args = update_setup()
    channel = Channel(codes)
    channel.start(**args)
    frames = channel.run(ci[:224], cq[:224], 0, 1)
    channel.update(target=3, w_carr=0x0707_0707, w_code=ONE_CHIP, w_sub=0, dtheta=0)
    frames += channel.run(ci[224:], cq[224:], 224, 1)
    state = {f['count']: f for f in tics(frames)}
    assert state[225]['carr_phase'] == (state[224]['carr_phase'] + 0x0707_0707) & MASK32
    assert all(not f['overrun'] for f in dumps(frames))


@pytest.mark.parametrize('after, target', [(184, 2), (184, 1), (224, 3), (230, 3)])
def test_update_after_target_is_overrun(after, target):
    codes, ci, cq, args = update_setup()
    late_update = dict(target=target, w_carr=0x0707_0707, w_code=0xF000_0000, w_sub=0x0505_0505,
                       dtheta=0x4000_0000)

    # words never applied late
    channel = Channel(codes)
    channel.start(**args)
    frames = channel.run(ci[:after + 1], cq[:after + 1], 0, 1)
    channel.update(**late_update)
    frames += channel.run(ci[after + 1:], cq[after + 1:], after + 1, 1)
    for frame in tics(frames):
        steps = frame['count'] - 100
        assert frame['carr_phase'] == (0x0100_0000 + steps * 0x0101_0101) & MASK32
        assert frame['sub_phase'] == (0x0200_0000 - steps * 0x0303_0303) & MASK32
    assert [(f['index'], f['count']) for f in dumps(frames)] == \
        [(k, 144 + 40 * k) for k in range(1, 7)]

    # overrun reported on the next dump
    channel = Channel(codes)
    channel.start(**args)
    before = dumps(channel.run(ci[:after + 1], cq[:after + 1], 0, 1_000_000))
    channel.update(**late_update)
    later = dumps(channel.run(ci[after + 1:], cq[after + 1:], after + 1, 1_000_000))
    assert not any(f['overrun'] for f in before)
    assert [f['overrun'] for f in later] == [True] + [False] * (len(later) - 1)


def test_update_matches_reference_with_new_code_word():
    rng = np.random.default_rng(5)
    length = 200
    codes = random_codes(rng, length)
    ci, cq = random_samples(rng, 2200)
    args = start_args(arm=30, chip=190, cfrac=0x4000_0000, w_carr=0x0222_2222, w_code=0xE000_0000,
                      w_sub=0x0444_4444, code_len=length)
    # dump 1 ends near sample 470, push the update for dump 3 shortly after
    probe = ref.ReferenceChannel(codes)
    probe.start(**args)
    first_dumps = [f for f in probe.run(ci, cq, 0, 1_000_000) if f['type'] == 'dump']
    after = first_dumps[0]['count'] + 3
    actions = [(after, 'update', dict(target=3, w_carr=-0x0111_1111, w_code=0xF800_0000,
                                      w_sub=0x0333_3333, dtheta=0x8000_0000))]
    model_frames, reference_frames = run_both(codes, args, ci, cq, tic_period=131,
                                              actions=actions)
    assert len(dumps(reference_frames)) >= 7
    assert dumps(model_frames) == dumps(reference_frames)
    for m, r in zip(tics(model_frames), tics(reference_frames)):
        assert {k: v for k, v in m.items() if k != 'carr_cycles'} == \
            {k: v for k, v in r.items() if k != 'carr_cycles'}


def test_update_target_wraps_at_256():
    codes = np.zeros((4, 20), dtype=np.uint8)
    codes[1, ::3] = 1
    rng = np.random.default_rng(3)
    ci, cq = random_samples(rng, 100 + 24 + 20 * 262)
    args = start_args(code_len=20, w_carr=0x0100_0000)
    # dump 254 ends at 124 + 20 * 254; the update for dump 256 (index 0) follows it
    after = 124 + 20 * 254
    actions = [(after, 'update', dict(target=0, w_carr=0x0900_0000, w_code=ONE_CHIP, w_sub=0,
                                      dtheta=0))]
    model_frames, reference_frames = run_both(codes, args, ci, cq, tic_period=1_000_000,
                                              actions=actions)
    model_dumps, reference_dumps = dumps(model_frames), dumps(reference_frames)
    assert model_dumps == reference_dumps
    assert [f['index'] for f in model_dumps[253:258]] == [254, 255, 0, 1, 2]
    assert not any(f['overrun'] for f in model_dumps)

    plain, _ = run_both(codes, args, ci, cq, tic_period=1_000_000)
    plain_dumps = dumps(plain)
    assert plain_dumps[:255] == model_dumps[:255]
    assert plain_dumps[255]['acc'] != model_dumps[255]['acc']


# TIC LATCH

def test_tic_on_dump_boundary_takes_new_dump():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(600, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args(carr_phase=0x1000, w_carr=0x0300_0000))
    frames = channel.run(ci, cq, 0, 184)
    tic_frames = tics(frames)
    assert [(f['count'], f['index']) for f in tic_frames] == [(184, 2), (368, 6), (552, 11)]
    for frame in tic_frames:
        steps = frame['count'] - 100
        assert frame['chip'] == steps % 40
        assert frame['cfrac'] == ((1 << 31) - steps) & MASK32
        theta, cycles = ref.closed_form_carrier(0x1000, 0x0300_0000, steps)
        assert (frame['carr_phase'], frame['carr_cycles']) == (theta, cycles & MASK32)


def test_tic_inside_dump_zero_has_index_zero():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci, cq = constant_samples(300, 8, 8)
    channel = Channel(codes)
    channel.start(**start_args())
    tic_frames = tics(channel.run(ci, cq, 0, 120))
    assert [(f['count'], f['index']) for f in tic_frames] == [(120, 0), (240, 3)]


# ONE UPDATE SLOT

def test_late_update_empties_the_slot():
    codes, ci, cq, args = update_setup()
    channel = Channel(codes)
    channel.start(**args)
    frames = channel.run(ci[:190], cq[:190], 0, 1)
    channel.update(target=3, w_carr=0x0707_0707, w_code=ONE_CHIP, w_sub=0, dtheta=0)
    channel.update(target=1, w_carr=0x0909_0909, w_code=ONE_CHIP, w_sub=0, dtheta=0)
    assert channel.overrun and channel.pending_update is None
    frames += channel.run(ci[190:], cq[190:], 190, 1)
    for frame in tics(frames):
        assert frame['carr_phase'] == (0x0100_0000 + (frame['count'] - 100) * 0x0101_0101) & MASK32


def test_update_after_a_late_one_lands():
    codes, ci, cq, args = update_setup()
    actions = [(230, 'update', dict(target=3, w_carr=0x0707_0707, w_code=ONE_CHIP, w_sub=0, dtheta=0)),
               (240, 'update', dict(target=4, w_carr=0x0505_0505, w_code=ONE_CHIP, w_sub=0, dtheta=0))]
    model_frames, reference_frames = run_both(codes, args, ci, cq, tic_period=1, actions=actions)
    assert ordered(model_frames) == ordered(reference_frames)
    state = {f['count']: f for f in tics(model_frames)}
    assert state[265]['carr_phase'] == (state[264]['carr_phase'] + 0x0505_0505) & MASK32
    assert state[264]['carr_phase'] == (state[263]['carr_phase'] + 0x0101_0101) & MASK32
    model_frames, _ = run_both(codes, args, ci, cq, actions=actions)
    assert [f['overrun'] for f in dumps(model_frames)][:4] == [False, False, True, False]


# STARTS

def test_start_to_running_channel_restarts_it():
    rng = np.random.default_rng(11)
    codes = random_codes(rng, 40)
    ci, cq = random_samples(rng, 700)
    actions = [(300, 'start', start_args(arm=450, chip=5, cfrac=0x1000_0000, carr_phase=0x2345_6789,
                                         w_carr=0x0123_4567))]
    model_frames, reference_frames = run_both(codes, start_args(), ci, cq, tic_period=7,
                                              actions=actions)
    assert ordered(model_frames) == ordered(reference_frames)
    assert not [f for f in ordered(model_frames) if 300 < f['count'] < 450]
    first = [f for f in tics(model_frames) if f['count'] >= 450][0]
    assert (first['count'], first['chip'], first['carr_cycles']) == (455, 10, 0)


# ADVANCES

def advance_args(**overrides):
    args = dict(arm=260, chip=13, cfrac=0xC000_0000, sub_phase=0x9000_0000, sub_cycles=-3,
                carr_phase=0x7000_0000, carr_cycles=1234)
    args.update(overrides)
    return args


def test_advance_replaces_one_step():
    codes, ci, cq, args = update_setup()
    channel = Channel(codes)
    channel.start(**args)
    frames = channel.run(ci[:200], cq[:200], 0, 1)
    channel.advance(**advance_args())
    frames += channel.run(ci[200:], cq[200:], 200, 1)
    state = {f['count']: f for f in tics(frames)}
    before, after = state[259], state[260]
    total = before['carr_phase'] + 0x7000_0000
    assert after['carr_phase'] == total & MASK32
    assert after['carr_cycles'] == (before['carr_cycles'] + 1234 + (total >> 32)) & MASK32
    total = before['sub_phase'] + 0x9000_0000
    assert after['sub_phase'] == total & MASK32
    assert after['sub_cycles'] == (before['sub_cycles'] - 3 + (total >> 32)) & MASK32
    total = before['cfrac'] + 0xC000_0000
    assert after['cfrac'] == total & MASK32
    assert after['chip'] == (before['chip'] + 13 + (total >> 32)) % 40
    assert state[261]['carr_phase'] == (after['carr_phase'] + 0x0101_0101) & MASK32


@pytest.mark.parametrize('arm, chip', [(203, 39), (230, 0), (263, 25), (300, 38)])
def test_advance_matches_reference(arm, chip):
    rng = np.random.default_rng(arm)
    length = 40
    codes = random_codes(rng, length)
    ci, cq = random_samples(rng, 900)
    args = start_args(arm=30, chip=3, cfrac=0x4000_0000, w_carr=0x0222_2222, w_code=0xE000_0000,
                      w_sub=-0x0444_4444, code_len=length)
    actions = [(180, 'advance', advance_args(arm=arm, chip=chip))]
    model_frames, reference_frames = run_both(codes, args, ci, cq, tic_period=3, actions=actions)
    assert len(dumps(reference_frames)) >= 10
    assert ordered(model_frames) == ordered(reference_frames)


def test_advance_step_ends_no_epoch():
    codes, ci, cq, args = update_setup()
    counts = {}
    for arm in (260, 264):
        channel = Channel(codes)
        channel.start(**args)
        frames = channel.run(ci[:200], cq[:200], 0, 1)
        channel.advance(**advance_args(arm=arm, chip=1, cfrac=0))
        frames += channel.run(ci[200:], cq[200:], 200, 1)
        state = {f['count']: f for f in tics(frames)}
        counts[arm] = [f['count'] for f in dumps(frames)]
        assert state[arm]['chip'] == (state[arm - 1]['chip'] + 1) % 40
    # chip 39 at sample 259: the advance passes the end of the code without an epoch
    assert counts[260] == [184, 224, 304, 344, 384]
    assert counts[264] == [184, 224, 264, 304, 344, 384]


def test_advance_ignored_by_stopped_and_waiting_channels():
    codes, ci, cq, args = update_setup()
    waiting = Channel(codes)
    waiting.start(**args)
    waiting.run(ci[:50], cq[:50], 0, 1)
    waiting.advance(**advance_args())
    assert waiting.pending_advance is None and not waiting.overrun
    stopped = Channel(codes)
    stopped.start(**args)
    stopped.run(ci[:200], cq[:200], 0, 1)
    stopped.stop(arm=210)
    stopped.run(ci[200:220], cq[200:220], 200, 1)
    stopped.advance(**advance_args())
    assert stopped.pending_advance is None and not stopped.overrun


def test_advance_and_updates_share_the_slot():
    codes, ci, cq, args = update_setup()
    update = dict(target=3, w_carr=0x0707_0707, w_code=ONE_CHIP, w_sub=0, dtheta=0)
    # the advance replaces a pending update, a later update waits on nothing
    actions = [(190, 'update', update), (195, 'advance', advance_args(arm=240)),
               (200, 'update', dict(update, target=4)), (250, 'update', dict(update, target=5))]
    model_frames, reference_frames = run_both(codes, args, ci, cq, tic_period=1, actions=actions)
    assert ordered(model_frames) == ordered(reference_frames)
    state = {f['count']: f for f in tics(model_frames)}
    assert state[225]['carr_phase'] == (state[224]['carr_phase'] + 0x0101_0101) & MASK32
    assert state[305]['carr_phase'] == (state[304]['carr_phase'] + 0x0707_0707) & MASK32
    model_frames, _ = run_both(codes, args, ci, cq, actions=actions)
    assert [f['overrun'] for f in dumps(model_frames)][:4] == [False, True, False, False]


def test_passed_advance_is_counted():
    codes, ci, cq, args = update_setup()
    channel = Channel(codes)
    channel.start(**args)
    channel.run(ci[:200], cq[:200], 0, 1)
    channel.advance(**advance_args(arm=200))
    assert channel.pending_advance is None and channel.overrun


# BLANK FLAG

def test_blanked_samples_add_zero():
    rng = np.random.default_rng(21)
    length = 60
    codes = random_codes(rng, length)
    ci, cq = random_samples(rng, 1500)
    blank = rng.random(1500) < 0.2
    args = start_args(arm=20, chip=7, cfrac=0x2000_0000, w_carr=0x0333_3333, w_code=0xD000_0000,
                      w_sub=0x0555_5555, code_len=length)
    model, reference = Channel(codes), ref.ReferenceChannel(codes)
    model.start(**args)
    reference.start(**args)
    got = model.run(ci[:700], cq[:700], 0, 50, blank=blank[:700])
    got += model.run(ci[700:], cq[700:], 700, 50, blank=blank[700:])
    want = reference.run(ci, cq, 0, 50, blank=blank)
    assert len(dumps(want)) >= 10
    assert ordered(got) == ordered(want)

    plain, zero = Channel(codes), Channel(codes)
    plain.start(**args)
    zero.start(**args)
    assert ordered(plain.run(ci, cq, 0, 50)) == ordered(zero.run(ci, cq, 0, 50, blank=np.zeros(1500, bool)))

    silent = Channel(codes)
    silent.start(**args)
    frames = silent.run(ci, cq, 0, 50, blank=np.ones(1500, bool))
    assert all(f['acc'] == [0] * 16 for f in dumps(frames))
    assert [f['count'] for f in dumps(frames)] == [f['count'] for f in dumps(want)]
