from model.channel import Channel
from model.loop import CarriedState


class CarriedChannel(Channel):
    """A channel model paired with the loop engine's carried state, which fills in its TIC frames"""

    def __init__(self, codes, channel=0):
        super().__init__(codes, channel)
        self.carried = None
        self.next_carried = None
        self.sent = ((0, 0, 0), 0)

    def start(self, **message):
        super().start(**message)
        if self.armed is not None and self.armed['kind'] == 'start' and self.armed['arm'] == message['arm']:
            self.next_carried = CarriedState(**message)

    def update(self, target, w_carr, w_code, w_sub, dtheta):
        self.sent = ((w_carr, w_code, w_sub), dtheta)
        super().update(target=target, w_carr=w_carr, w_code=w_code, w_sub=w_sub, dtheta=dtheta)

    def advance(self, **step):
        super().advance(**step)
        if self.pending_advance is not None and self.pending_advance['arm'] == step['arm']:
            self.carried.advance(**step)

    def run(self, *args, **kwargs):
        frames = super().run(*args, **kwargs)
        for frame in sorted(frames, key=lambda frame: (frame['count'], frame['type'] == 'tic')):
            if self.next_carried is not None and frame['count'] >= self.next_carried.count:
                self.carried, self.next_carried = self.next_carried, None
            if frame['type'] == 'dump':
                words, dtheta = self.sent
                self.carried.boundary(frame['count'], frame['applied'], words, dtheta)
            else:
                frame.update(self.carried.tic(frame['count']))
        return frames
