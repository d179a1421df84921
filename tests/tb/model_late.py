#!/usr/bin/env python3
import argparse
import os
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, REPO)

from model import engine  # noqa: E402

# The bit-exact model with chosen updates held back, as the testbench holds
# the update crossing: an update held for (channel, target) reaches the
# channel just before the loop engine handles that channel's next dump, which
# is after the target boundary, so the channel drops it as late.


class LateEngine(engine.Engine):
    late = set()

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.waiting = set(self.late)
        self.held = {}
        for channel in {channel for channel, _ in self.waiting}:
            self.channels[channel].update = self.holder(channel, self.channels[channel].update)

    def holder(self, channel, deliver):
        def update(target, **words):
            if (channel, target & 0xFF) in self.waiting and channel not in self.held:
                self.waiting.discard((channel, target & 0xFF))
                self.held[channel] = dict(target=target, **words)
                return
            deliver(target=target, **words)
        return update

    def handle(self, frame):
        channel = frame.get('channel')
        if frame['type'] == 'dump' and channel in self.held:
            self.channels[channel].update(**self.held.pop(channel))
        super().handle(frame)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Model records with updates held past their boundary.')
    parser.add_argument('case')
    parser.add_argument('--samples', required=True)
    parser.add_argument('--program')
    parser.add_argument('--out', required=True)
    parser.add_argument('--late', action='append', default=[], help='CHANNEL:TARGET, target dump index mod 256')
    args = parser.parse_args(argv)
    LateEngine.late = {tuple(int(value) for value in item.split(':')) for item in args.late}
    engine.Engine = LateEngine
    engine.expected_records(args.case, args.out, args.samples, args.program)
    return 0


if __name__ == '__main__':
    sys.exit(main())
