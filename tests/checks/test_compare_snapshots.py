import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402

OTHERS = dict.fromkeys(compare.STATE_NAMES[1:], 0)


def state(word):
    return dict(OTHERS, STATE=word)


# A channel tracks at dump index 12 from count 100,000 and its stop takes
# effect at 200,000, with no frame after it.
HISTORY = [(0, state(0)), (100_000, state(0x0C33)), (200_000, state(0x0C00))]


def snapshot(count, word):
    return (5, count, (word,) + tuple(OTHERS.values()))


@pytest.mark.parametrize("count, word", [
    (150_000, 0x0C33),      # tracking
    (250_000, 0x0C00),      # stopped
    (199_000, 0x0C00),      # read just after the stop, counted just before it
    (203_000, 0x0C33),      # stop still crossing
])
def test_snapshots_near_a_stop_are_taken(count, word, capsys):
    report = compare.Report()
    compare.compare_snapshots(report, [snapshot(count, word)], {5: HISTORY})
    assert report.failures == 0, capsys.readouterr().out


@pytest.mark.parametrize("count, word", [
    (150_000, 0x0C00),      # running bits clear far from the stop
    (250_000, 0x0C33),      # running bits kept long after the stop
    (199_000, 0x0C13),      # bits that no state near the count has
    (250_000, 0x0C40),      # a bit outside 0 to 5
])
def test_snapshots_off_the_model_fail(count, word):
    report = compare.Report()
    compare.compare_snapshots(report, [snapshot(count, word)], {5: HISTORY})
    assert report.failures == 1


# A restart written at 300,000 for 400,000 stops the channel when it arrives
# and begins at the first frame, at 450,000.
@pytest.mark.parametrize("count, word, failures", [
    (420_000, 0x0C73, 0),   # the old run again from the armed count
    (420_000, 0x0C40, 0),   # the restart has reached the channel
    (420_000, 0x0C43, 1),   # bits that neither state has
    (460_000, 0x0040, 1),   # the run has begun
])
def test_running_bits_while_a_restart_is_pending(count, word, failures):
    history = [(0, state(0)), (100_000, state(0x0C33)), (300_000, state(0x0C40)), (450_000, state(0x0033))]
    report = compare.Report()
    compare.compare_snapshots(report, [snapshot(count, word)], {5: history})
    assert report.failures == failures
