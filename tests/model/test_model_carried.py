import numpy as np

from model.channel import Channel
from model.loop import CarriedState

ONE_CHIP = (1 << 32) - 1


def run_with_update():
    codes = np.zeros((4, 40), dtype=np.uint8)
    ci = np.full(600, 8, dtype=np.uint8)
    start = dict(arm=100, chip=0, cfrac=1 << 31, sub_phase=0x0200_0000, carr_phase=0x0100_0000,
                 w_carr=0x0101_0101, w_code=ONE_CHIP, w_sub=-0x0303_0303, code_len=40, epochs=1)
    channel = Channel(codes)
    channel.start(**start)
    frames = channel.run(ci[:185], ci[:185], 0, 7)
    update = dict(target=3, w_carr=0x0707_0707, w_code=ONE_CHIP, w_sub=0x0505_0505, dtheta=1 << 31)
    channel.update(**update)
    frames += channel.run(ci[185:], ci[185:], 185, 7)
    words = (update['w_carr'], update['w_code'], update['w_sub'])
    return start, frames, words, update['dtheta']


def tic_states(start, frames, words, dtheta, missing=()):
    carried = CarriedState(**start)
    states = {}
    for frame in sorted(frames, key=lambda frame: (frame['count'], frame['type'] == 'tic')):
        if frame['type'] == 'dump':
            if frame['index'] not in missing:
                carried.boundary(frame['count'], frame['applied'], words, dtheta)
        else:
            states[frame['count']] = carried.tic(frame['count'])
    return states


def test_missed_dump_without_update_keeps_the_state():
    start, frames, words, dtheta = run_with_update()
    applied = [frame['index'] for frame in frames if frame['type'] == 'dump' and frame['applied']]
    assert applied == [2]
    full = tic_states(start, frames, words, dtheta)
    missed = tic_states(start, frames, words, dtheta, missing=(4,))
    assert missed == full


def test_missed_dump_with_its_update_applied_loses_the_state():
    start, frames, words, dtheta = run_with_update()
    full = tic_states(start, frames, words, dtheta)
    missed = tic_states(start, frames, words, dtheta, missing=(2,))
    boundary = next(frame['count'] for frame in frames if frame['type'] == 'dump' and frame['index'] == 2)
    assert all(missed[count] == full[count] for count in full if count <= boundary)
    assert any(missed[count] != full[count] for count in full if count > boundary)
